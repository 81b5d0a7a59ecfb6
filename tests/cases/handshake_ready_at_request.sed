# Let the held data load again in the cycle after a request rises from a word loaded during the return to zero.
s/^      ready <= ~loaded_next \& ~request_next \& (~acknowledge_seen | delivered);$/      ready <= ~loaded_next \& ((~request_next \& ~acknowledge_seen) | delivered);/
