yosys -import

set results $::env(PAIR_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach name {
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
} {
  lappend cell_libs $lib_dir/$name
}

# kit cells and memories, which the block's RTL names
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty -lib $lib_dir/$name.lib
}

# talca_wfs is hardened on its own and enters as a black box with its ports
read_slang --top talca_wfs_pair --blackboxed-module talca_wfs {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top talca_wfs_pair

# generic synthesis
synth -top talca_wfs_pair -flatten
opt_clean -purge

# technology mapping, LVT at the slow corner
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap {*}$liberty_args {*}$dont_use
abc {*}$liberty_args {*}$dont_use -D 941
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# port buffers in the margin around the two instances
# The clock ports get none, because each clock tree starts at its pin.
select -set buffered talca_wfs_pair/i:* talca_wfs_pair/o:* %u talca_wfs_pair/w:clk_core talca_wfs_pair/w:clk_ring %u %d
iopadmap -bits -inpad BUFx2_ASAP7_75t_L Y:A -outpad BUFx2_ASAP7_75t_L A:Y @buffered
opt_clean -purge
check -assert

file mkdir $results
tee -o $results/1_synth.stat stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
