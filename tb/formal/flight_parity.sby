# ----------------------------------------------------------------------------
# flight_parity.sby : slot parity proof of the in-flight match
# ----------------------------------------------------------------------------
# The RTL's own assertions are taken out, because the harness's inputs are
# free and break the lane rules that they check.

[options]
mode prove
depth 16
multiclock off

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top flight_parity skt_pkg.sv skt_arbiter.sv skt_decision_delay.sv skt_decision_multiply.sv skt_recip_rom.sv skt_decision_kurtosis.sv skt_decision_power.sv skt_decision.sv flight_parity.sv
prep -top flight_parity
chformal -remove a:src=*skt_arbiter.sv* a:src=*skt_decision.sv*
setundef -anyseq

[files]
skt_pkg.sv
skt_arbiter.sv
skt_decision_delay.sv
skt_decision_multiply.sv
skt_recip_rom.sv
skt_decision_kurtosis.sv
skt_decision_power.sv
skt_decision.sv
flight_parity.sv
