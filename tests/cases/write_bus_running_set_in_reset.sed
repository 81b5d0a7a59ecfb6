/running <= 1'b0;/s/1'b0/1'b1/
