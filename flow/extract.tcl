source $::env(FLOW_SETTINGS)

read_db $::env(FLOW_DIR)/$::env(EXTRACT_STAGE).odb

# EXTRACTION
# The routed wires are extracted with the platform's OpenRCX rules and the cut resistances of the
# technology LEF. The slow and fast corners take the nominal extraction with its capacitance
# scaled by 1.12 and 0.88, the same max and min RC as sign-off. Extraction rewrites the wires in
# an order that the detailed router cannot read back, so it runs in a session of its own.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set raw $::env(FLOW_DIR)/$::env(EXTRACT_STAGE).spef
write_spef $raw
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $raw > $::env(FLOW_DIR)/$::env(EXTRACT_STAGE)_$corner.spef
}
file delete $raw
