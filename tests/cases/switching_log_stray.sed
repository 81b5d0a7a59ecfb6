# A switching test log with a line that the report does not know.
/^note: run ended at/a\
note: antenna 1 channel 7 lost lock at epoch 40
