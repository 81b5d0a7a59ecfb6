# Moves the partition's setup slack of release 1.2 by 0.2 ns.
BEGIN { FS = ","; OFS = "," }
$1 == "trk_ant-eco2" && $2 == "setup_slack_ns" { $3 = $3 - 0.2 }
{ print }
