# laypnr reports after placement

# List the worst late path of each failing register, with its wire and logic shares.
report_failing_paths -max_count 50 -file $reports/place_failing.txt

# Route a copy globally to see whether the placement leaves room for the wires.
set routable [check_routability -allow_congestion -report_file $reports/place_congestion.rpt]
set summary [open $reports/place_summary.txt a]
puts $summary "routable $routable"
close $summary
puts "place: routable $routable"
