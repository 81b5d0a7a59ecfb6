# An arrival file with one register of antenna 2 reached 0.3 ns later, as a
# tree branch that only one mode takes would be.
!done && $1 ~ /^u_ant2\// && $3 == "register" {
    $4 = sprintf("%.4f", $4 + 0.3)
    $5 = sprintf("%.4f", $5 + 0.3)
    done = 1
}
{ print }
END { if (!done) { print "insertion_late_sink: no register of u_ant2" > "/dev/stderr"; exit 1 } }
