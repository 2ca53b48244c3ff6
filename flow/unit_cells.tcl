# Cell count and area of each unit: a quick hierarchical synthesis at the slow
# corner, RVT only, for the floorplan's area split. Run from the project root:
#   yosys -c flow/unit_cells.tcl
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [lmap group {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
  string cat $lib_dir/asap7sc7p5t_ $group
}]
set lib_args [concat {*}[lmap lib $libs {list -liberty $lib}]]
set out [expr {[info exists ::env(UNIT_CELLS_OUT)] ? $::env(UNIT_CELLS_OUT) : "build/flow/unit_cells.txt"}]

foreach lib $libs {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/fakeram_256x128.lib

set files [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top srsc {*}$files
hierarchy -top srsc
synth -top srsc -noabc
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use DFFHQx4*
abc {*}$lib_args -dont_use *x1p* -dont_use *xp* -D 941
opt_clean -purge

file mkdir [file dirname $out]
tee -o $out stat {*}$lib_args
# Each unit with its submodules; elaboration gives the modules names of the form
# srsc_power$srsc.u_power
foreach unit {srsc_in_framer srsc_spatial_dft srsc_corner_turn srsc_delay_idft srsc_power srsc_topk srsc_out_framer} {
  set module [lindex [tee -q -s result.string select -list-mod "$unit*"] 0]
  tee -a $out stat {*}$lib_args -top $module
}
