# Parasitics of the routed block

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give the vias their resistance
# The technology LEF leaves the cuts at 0 ohm. Each takes the platform's per-via value
# (setRC.tcl, in ohm here), and V9, which the platform leaves out, takes that of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the one corner of the rules
# The ASAP7 rules hold a single model, so SS, TT and FF are timed on the same parasitics.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: wrote $::env(HANDOFF_SPEF)"
