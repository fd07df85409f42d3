// ----------------------------------------------------------------------------
// lc_lane_files.f : lane partition sources for simulation and lint
// ----------------------------------------------------------------------------
rtl/skt_pkg.sv
-y rtl
-y macros
-y tb/cells
+libext+.sv+.v
rtl/skt_lane.sv
tb/cells/asap7_cells.v
