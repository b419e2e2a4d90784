yosys read_liberty -lib spare_cells.lib
yosys read_verilog -sv $::env(PATCH_RTL)
yosys synth -flatten -top access_error_patch
yosys abc -liberty spare_cells.lib
yosys opt_clean
yosys stat -liberty spare_cells.lib
yosys write_json eco_patch.json
yosys write_verilog -noattr eco_patch.v
