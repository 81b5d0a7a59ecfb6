# The net given as -v net=NAME is left out of the D_NET sections; its name map
# entry stays.
/^\*NAME_MAP/ { names = 1 }
/^\*PORTS|^\*D_NET/ { names = 0 }
names && $2 == net { id = $1 }
$1 == "*D_NET" && ($2 == id || $2 == net) { skip = 1 }
!skip { print }
skip && $1 == "*END" { skip = 0 }
