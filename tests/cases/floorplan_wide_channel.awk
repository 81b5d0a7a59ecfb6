# u_ant2 moves 20 um east, which opens 60 um between u_ant1 and u_ant2.
/^UNITS DISTANCE MICRONS/ { micron = $4 }
$1 == "-" && $2 == "u_ant2" && $3 == "trk_ant" && $6 == "(" { $7 += 20 * micron }
{ print }
