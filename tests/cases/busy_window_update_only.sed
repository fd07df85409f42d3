# Deliberate fault for the busy-term proof: the window reports only its
# coefficient update as busy, so the last words of a pass leave the overlap
# buffer while neither the pass nor the window holds the sequencer.
s/busy = product_valid | win_valid | win_busy;/busy = win_busy;/
s/busy = busy | valid_delay\[i\];/busy = busy;/
