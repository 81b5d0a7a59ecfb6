model_scan_in_setup            the partition's model lumps the 0.21 pF of wire behind its scan_in[3] pin at the pin, so the top's driver of that bit reads slower than on the line, and the model gives 22 to 26 ps less setup slack than flat timing (0.437 against 0.461 ns in func_hr at the slow corner, run r10); the model is the pessimistic side
model_tick_setup               the model lumps the 0.13 pF of wire behind tick at its pin in the same way, and gives 25 ps less setup slack than flat timing at the slow corner (0.754 against 0.779 ns in func_hr, run r10) and 10 to 15 ps at the others; the model is the pessimistic side
model_wr_valid_hold            the timer's early credit for gate inputs that switch together follows the partition's own port timing in the model and the top's in flat timing, and on the loader's address gates the model gets 24 ps more of it, so it gives 24 ps less hold slack than flat timing at the slow corner (0.971 against 0.994 ns in func_hr, run r10); the model is the pessimistic side
