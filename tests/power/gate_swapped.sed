# Port 0 gate of the 512-word wrapper on the port 1 enable
s/^      \.enable      (p0_en),$/      .enable      (p1_en),/
