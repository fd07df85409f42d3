# Deliberate fault for the four-state reset check: the AXI4-Lite write
# response valid loses its reset; with no write it is never assigned again,
# so it stays unknown after reset.
/^      bvalid_q       <= 1'b0;/d
