s/assign held_next = load | (held & ~transfer);/assign held_next = load | (held \& ~transfer \& ~hold);/
