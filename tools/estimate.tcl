# ESTIMATES BY EXTRACTION RULES
# The place-and-route tool prices wires from global routes by an extraction
# rules file once it is named, until per-layer values are set again.
proc use_extraction_rules {file} {
    set_extraction_rules_file $file
}
