# Router's own rule check after fill
detailed_route -check_only -output_drc $::results/reports/6_drc.rpt
