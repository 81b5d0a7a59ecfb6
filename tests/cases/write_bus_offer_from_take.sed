/assign wr_valid\[a\]/s/= beat_valid/= (beat_valid | take_gain)/
