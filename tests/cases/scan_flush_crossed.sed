# Deliberate fault for the scan flush: the outputs of lane chains 0 and 1
# trade ports, so each port shows the other chain's pattern.
s/^ *assign scan_out\[0\] = scan_out_chain_0;/ assign scan_out[0] = scan_out_chain_1;/
s/^ *assign scan_out\[1\] = scan_out_chain_1;/ assign scan_out[1] = scan_out_chain_0;/
