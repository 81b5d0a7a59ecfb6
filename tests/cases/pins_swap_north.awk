# Two north pins of antenna 0 trade places in a copy of the DEF. Run with the
# DEF named twice: the first pass finds the two placements, the second writes
# the copy.
BEGIN {
    first = "a0_dump_valid"
    second = "a0_dump_ready"
}

FNR == 1 { pass++ }

/^PINS / { pins = 1 }
/^END PINS/ { pins = 0 }
pins && $1 == "-" { pin = $2 }

pins && pin != "" && $1 == "+" && ($2 == "FIXED" || $2 == "PLACED") {
    if (pass == 1) {
        if (pin == first) place[first] = $0
        if (pin == second) place[second] = $0
        next
    }
    if (pin == first) { print place[second]; next }
    if (pin == second) { print place[first]; next }
}

pass == 2 { print }

END {
    if (!(first in place) || !(second in place)) {
        print "pins_swap_north: " first " or " second " not found" > "/dev/stderr"
        exit 1
    }
}
