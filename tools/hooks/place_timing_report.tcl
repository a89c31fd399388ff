# Failing ends by register, with the share of logic, wire and skew in each
report_failing_paths -format tsv -max_count 200 -file $::results/reports/3_4_failing.tsv
