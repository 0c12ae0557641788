# ESTIMATES THAT FORETELL THE EXTRACTION
# laypnr's estimates follow extraction rules once set_extraction_rules_file has read them; -flow keeps
# them in force when the platform's scripts set layer values again. The flow's scripts call this
# procedure only.
proc forecast_extraction {rules} {
  set_extraction_rules_file -flow $rules
}
