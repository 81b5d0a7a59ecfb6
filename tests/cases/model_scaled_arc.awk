# The partition's model with the clock-to-output arcs of nco_valid 10% slower,
# early and late tables alike, about 0.2 ns at the slow corner.
BEGIN { factor = 1.10 }
/^ *pin\("/ { match($0, /pin\("[^"]*"\)/); pin = substr($0, RSTART + 5, RLENGTH - 7); arc = 0 }
/^ *timing\(\)/ { arc = 0 }
/timing_type : rising_edge/ && pin == "nco_valid" { arc = 1 }
/^ *cell_(rise|fall)\(/ { table = arc; print; next }
table && /^ *}/ { table = 0 }
table {
    rest = $0
    line = ""
    while (match(rest, /[0-9]+\.[0-9]+/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) * factor)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
    scaled++
}
{ print }
END { if (!scaled) { print "model_scaled_arc.awk: no nco_valid clock-to-output table found" > "/dev/stderr"; exit 1 } }
