# Triples the typical-corner survey total of a service power table.
$1 == "service" && $2 == "func_sv" && $3 == "typ" && $4 == "total" { $5 = sprintf("%.3f", 3 * $5) }
{ print }
