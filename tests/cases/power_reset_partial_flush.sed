# Deliberate fault for the power-reset proof: the reset of the power unit's
# valid delay line clears every stage but the last, so pw_valid can hold a
# stale 1 through a reset. The mutant made from this copy flushes that stage
# by shifting, so the two must differ after some legal reset.
/^    if (!rst_n) begin$/,/^    end else begin$/s/i < LATENCY;/i < LATENCY - 1;/
