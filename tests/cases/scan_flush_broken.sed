# Deliberate fault for the scan flush: the first lockup latch of lane chain 0
# takes a constant instead of the flop before it, so the chain is cut there.
/ scan_lockup_0_0 (/,/;/s/\.D([^)]*)/.D(1'b0)/
