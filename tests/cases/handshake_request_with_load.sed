# Raise the crossing's request at the edge that loads its data when the crossing is idle, from the take itself.
s/^  assign loaded_next = take | (loaded \& ~raise);$/  assign loaded_next = (take \& (request | acknowledge_seen | loaded)) | (loaded \& ~raise);/
s/^  assign request_next = raise | (request \& ~acknowledge_seen);$/  assign request_next = raise | (take \& ~request \& ~acknowledge_seen \& ~loaded) | (request \& ~acknowledge_seen);/
