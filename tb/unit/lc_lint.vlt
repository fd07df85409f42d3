`verilator_config
// ----------------------------------------------------------------------------
// lc_lint.vlt : lint waivers for the lane partition
// ----------------------------------------------------------------------------
// Scan ports are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*/skt_lane.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/skt_lane.sv" -match "*scan_en*"
// Shared package, not every size is used by the lane
lint_off -rule UNUSEDPARAM -file "*/skt_pkg.sv"
// Synchronizer flops take the released reset asynchronously, the rest synchronously
lint_off -rule SYNCASYNCNET -file "*/skt_reset_sync.sv"
// Cell models share one file
lint_off -rule DECLFILENAME -file "*/asap7_cells.v"
// The power unit's keep tag holds the pass-start value and is not used
lint_off -rule PINCONNECTEMPTY -file "*/skt_lane.sv" -match "*pw_keep*"
