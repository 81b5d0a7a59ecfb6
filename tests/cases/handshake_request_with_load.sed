# Raise the crossing's request at the edge that loads its data, from the take itself.
s/^      if (loaded) begin$/      if (take) begin/
