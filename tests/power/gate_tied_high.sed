# Port 1 gate of the 256-word wrapper held open
s/^      \.enable      (p1_en),$/      .enable      (1'b1),/
