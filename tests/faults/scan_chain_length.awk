# deliberate test bug: chain 3 is listed one flip-flop shorter than it is stitched
# Rewrites a chain file for make scan-sim SCAN_CHAINS=FILE, which must then fail.
$1 == "chain" && $2 == 3 { $4 = $4 - 1 }
{ print }
