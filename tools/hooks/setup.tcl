# laypnr: timing and repairs aim at what sign-off will read. Sign-off times the layout by the tables alone on
# its own extraction, with no coupling and no growth of the port delays: -placed sets those factors. The
# default factors read the data paths of the routed block about 20% slower than sign-off did (run record
# flow_and_signoff).
set_signoff_aim -placed

# laypnr: the scan enable is under case analysis in the functional constraints but still needs its buffer tree
lappend repair_design_options -case_ports

# laypnr: the tree builder spends skew on timing unless bounded, and port budgets allow 30 ps at the port registers
lappend cts_options -max_skew $clock_max_skew
lappend cts_options -max_slew $clock_slew_limit

# laypnr: wire estimates from the platform's extraction rules, so that placement foretells extraction
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# laypnr: hold repair pads only the ends that miss the hold margin, not those that meet it narrowly
lappend hold_repair_options -hold_missed_only
