# Rails keep their via stacks to TopMetal1 in the partition's west 100 um and
# lose all others, so each rail is fed from its west end. The rails between
# 1000 and 1008 um keep theirs, which holds the straps together, and so does
# the rail on the north edge, whose only stack lies east of 100 um.
/^UNITS DISTANCE MICRONS/ { micron = $4 }
$1 == "NEW" && $7 == "(" && $11 ~ /^via5_6_.*_440_/ && $8 > 100 * micron &&
    ($9 < 1000 * micron || $9 >= 1008 * micron) && $9 < 1417 * micron { next }
{ print }
