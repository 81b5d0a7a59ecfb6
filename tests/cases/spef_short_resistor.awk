# The first resistor of the net given as -v net=NAME loses its value, so that
# the RES section holds a line that cannot be read.
/^\*NAME_MAP/ { names = 1 }
/^\*PORTS|^\*D_NET/ { names = 0 }
names && $2 == net { id = $1 }
$1 == "*D_NET" { inside = ($2 == id || $2 == net) }
inside && $1 == "*RES" { cut = 1; print; next }
cut && NF == 4 { NF = 3; cut = 0 }
{ print }
