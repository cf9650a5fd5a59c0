source $::env(FBC_TECH)
set out $::env(FBC_OUT)
read_db $::env(FBC_IN)
write_def $out/final.def

# EXTRACTION
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/nominal.spef

# The rise of a net's resistance and capacitance with one layer's doubled is
# the part of it on that layer.
file mkdir $out/doubled
foreach layer $::env(FBC_LAYERS) {
    extract_parasitics -ext_model_file $out/rules/$layer.rules
    write_spef $out/doubled/$layer.spef
}
