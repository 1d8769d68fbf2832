source [file join [file dirname [info script]] common.tcl]

# threads of this run, where the caller limits them
if {[info exists ::env(PIMD_THREADS)] && $::env(PIMD_THREADS) ne ""} {
  set_thread_count $::env(PIMD_THREADS)
}

open_stage eco
file mkdir $out_dir/final

# Fill, except after a metal-only change, which keeps the released filler cells as they are.
if {![info exists ::env(PIMD_ECO_METAL_ONLY)] || $::env(PIMD_ECO_METAL_ONLY) ne "1"} {
  filler_placement $fill_cells
}
connect_supplies
check_placement

# final checks
set antennas [check_antennas -report_file $out_dir/final/antenna.rpt]
drt::check_drc -output_file $out_dir/final/drc.rpt
set markers 0
if {[file exists $out_dir/final/drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [exec cat $out_dir/final/drc.rpt]]]
}
puts "final checks: $antennas antenna violations, $markers routing markers"
if {$antennas > 0 || $markers > 0} {
  error "final checks failed, see $out_dir/final"
}

report_design_area
report_design_area > $out_dir/final/area.rpt
save_stage final

# GDS
# The DEF is read with the platform's layer map and the cells' abstracts are replaced by their layouts.
# The LEF paths are given in full, because the technology file names them relative to a flow folder and
# a DEF read elsewhere would lose its vias. The SRAM and register file abstracts have no layout.
set merge_script {
import re
import sys
import klayout.db as db

tech_file, def_file, gds_file, top_name, allow_empty = sys.argv[1:6]
lef_files = sys.argv[6].split()
gds_files = sys.argv[7].split()

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

allowed = re.compile(allow_empty)
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top_name)
missing = [name for name in empty if not allowed.match(name)]
orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
instances = sum(1 for _ in merged_top.each_inst())
print("gds: %d instances, %d cells without layout allowed (%s)" % (instances, len(empty) - len(missing), " ".join(empty)))
for name in missing:
    print("gds: cell %s has no layout" % name)
for name in orphans:
    print("gds: orphan cell %s" % name)
merged.write(gds_file)
sys.exit(1 if missing or orphans else 0)
}
set script_file $out_dir/final/merge_gds.py
set handle [open $script_file w]
puts $handle [string trim $merge_script]
close $handle

set lef $platform_dir/lef
set lef_files [list [file normalize $lef/asap7_tech_1x_201209.lef]]
set gds_files {}
foreach vt $vt_flavors {
  lappend lef_files [file normalize $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}
lappend lef_files [file normalize $lef/fakeram_256x64.lef] [file normalize $lef/fakeregfile_128x64.lef]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $script_file $platform_dir/KLayout/asap7.lyt $out_dir/final/pimd.def $out_dir/final/pimd.gds \
  $design_top $gds_allow_empty [join $lef_files] [join $gds_files] >@ stdout 2>@ stderr
