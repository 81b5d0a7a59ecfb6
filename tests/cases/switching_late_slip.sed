/^note: slip flag of antenna 1 channel 22 /s/after change 0/after change 1/
