# laypnr: wire estimates from the platform's extraction rules, so that the
# tree is balanced and hold repaired on the delays that extraction will give
set_extraction_rules_file $platform_dir/rcx_patterns.rules
