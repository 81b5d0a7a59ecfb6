# An arrival file without the first single-port macro's clock pin, as if
# that macro had lost its clock.
$1 == "u_s4.u_ram0.u_macro/A_CLK" { dropped = 1; next }
{ print }
END { if (!dropped) { print "insertion_drop_macro: pin not found" > "/dev/stderr"; exit 1 } }
