/assign take_/s/beat_empty/~beat_valid/
