source $::env(FBC_TECH)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(FBC_DEF)

# The supply straps would hide the cells.
save_image -resolution 3.0 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FBC_IMAGE)
