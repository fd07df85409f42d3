# Deliberate bad activity for the idle power check: every net of the parked
# window's end run toggles 1600 times and is high for 1.1 us from the start
# of the dump, so over the 3,072-cycle window (2.09 us) every register
# toggles about every other core cycle, as no parked lane can.
s/(T1 [0-9]*) (TZ 0) (TX 0) (TB 0) (TC [0-9]*)/(T1 1100000) (TZ 0) (TX 0) (TB 0) (TC 1600)/
