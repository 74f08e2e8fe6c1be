# Wire estimates from the extraction rules

# Without the rules the router's estimates read the platform's layer values,
# which came out 20 to 70 ps slower than extraction on this block, and the
# repairs then spent cells on paths that met.
set_extraction_rules_file $::platform/rcx_patterns.rules
