# The top's model with the setup arcs of a2_dump_valid against clkh 50 ps
# shorter, rise and fall tables alike, so the model reads 50 ps of setup
# slack that the layout does not have.
BEGIN { shift = 0.05 }
/^ *pin\("/ { match($0, /pin\("[^"]*"\)/); pin = substr($0, RSTART + 5, RLENGTH - 7); related = ""; arc = 0 }
/^ *timing\(\)/ { related = ""; arc = 0 }
/related_pin : "clkh"/ { related = "clkh" }
/timing_type : setup_rising/ && pin == "a2_dump_valid" && related == "clkh" { arc = 1 }
/^ *(rise|fall)_constraint\(/ { table = arc; print; next }
table && /^ *}/ { table = 0 }
table {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+\.[0-9]+/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - shift)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
    shifted++
}
{ print }
END { if (!shifted) { print "model_top_fast_setup.awk: no setup table of a2_dump_valid against clkh found" > "/dev/stderr"; exit 1 } }
