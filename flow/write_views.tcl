# Hand-off views of one mode, and in func mode the netlist and the LEF

set mode $::env(CNR_MODE)
set views $::env(CNR_VIEWS)
set stem $::env(CNR_VIEWS_SOURCE)
set stage [string index $stem 0]
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb

# Parasitics, one SPEF read for each corner. Read once, the fast corner's
# hold came out a few ps off sign-off's.
set spef $::env(RESULTS_DIR)/$stem.spef
if {$stage >= 6} {
  if {![file exists $spef]} {
    error "no parasitics: $spef is missing"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Constraints of the mode as sign-off reads them
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc constraints/cnr_$mode.sdc

# The SDC is handed over flat. The project's files source the port budgets'
# procedures from the sign-off installation and pick each budget's reference
# register from this layout's clock arrivals. The flat file holds the result,
# with that register's clock pin named, and needs no other file. Both corners
# are loaded, so the register is the one nearest the mean at both.
set scratch $views/cnr_$mode.sdc.tmp
write_sdc -no_timestamp -digits 3 $scratch
set source [open $scratch]
set written [split [string trimright [read $source]] \n]
close $source
file delete $scratch

# Each corner has its copy of the SRAM libraries, so their derates come twice
set commit [expr {[info exists ::env(CNR_COMMIT)] ? $::env(CNR_COMMIT) : "unknown"}]
set sdc [open $views/cnr_$mode.sdc w]
puts $sdc "# cnr $mode mode (ps, fF), written flat by flow/write_views.tcl"
puts $sdc "# from constraints/cnr_$mode.sdc on $stem of commit $commit"
set derates {}
foreach line $written {
  if {[string match set_timing_derate* $line]} {
    if {$line in $derates} {
      continue
    }
    lappend derates $line
  }
  puts $sdc $line
}
close $sdc

if {$mode eq "func"} {
  # Netlist without fill, taps and other physical-only cells
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $views/cnr.v
  set counted 0
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr removed
    } else {
      incr counted
    }
  }
  puts "cnr.v: $counted instances, $removed physical-only instances left out"

  # Abstract, every occupied layer obstructed over the block. The top feeds
  # the M9 power pins on M9 itself, so M9 keeps no obstruction. M8 keeps its
  # own, because the block's M8 straps are not pins.
  set scratch $views/cnr.lef.tmp
  write_abstract_lef -bloat_occupied_layers $scratch
  set source [open $scratch]
  set written [split [string trimright [read $source]] \n]
  close $source
  file delete $scratch
  set lef [open $views/cnr.lef w]
  set section ""
  set layer ""
  foreach line $written {
    if {[regexp {^  (OBS|PIN|END)} $line -> section]} {
      set layer ""
    }
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {$section eq "OBS" && $layer eq "M9"} {
      continue
    }
    puts $lef $line
  }
  close $lef
}
