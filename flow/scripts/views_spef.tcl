# tansy_ecc parasitics of one corner

read_db $::env(INPUT_DB)

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUTPUT_SPEF)
