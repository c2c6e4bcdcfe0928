# ============================================================================
# layer_rc.tcl  Wire values for the estimates, one set per corner
# ============================================================================

# Sourced by every stage in place of the platform's script
# (LAYER_PARASITICS_FILE). The sign-off extracts one nominal model and scales
# it to its corners: capacitance times 1.12 at the slow corner (maximum RC)
# and 0.88 at the fast one (minimum RC), resistance unchanged. The
# platform's layer and wire values are read from its own script and set for
# each corner of the flow (CORNERS) with the capacitance so scaled
# (RC_CAP_SCALE_<corner>), so that repair sees slow setup and fast hold as
# the sign-off will. Via resistance is the technology LEF's (below).

set source_file $::env(PLATFORM_DIR)/setRC.tcl
set stream [open $source_file]
set text   [read $stream]
close $stream

set commands 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line -> command]} {
    continue
  }
  set words [lrange $line 1 end]
  # Via values of the platform's script are a tenth of the technology
  # LEF's (2 ohm a cut for 20); see below.
  if {[lsearch -exact $words -via] >= 0} {
    continue
  }
  foreach corner $::env(CORNERS) {
    if {![info exists ::env(RC_CAP_SCALE_$corner)]} {
      utl::error FLW 940 "No capacitance scale RC_CAP_SCALE_$corner for corner $corner."
    }
    set scaled {}
    set next_is_cap 0
    foreach word $words {
      if {$next_is_cap} {
        set word [expr {$word * $::env(RC_CAP_SCALE_$corner)}]
        set next_is_cap 0
      } elseif {$word eq "-capacitance"} {
        set next_is_cap 1
      }
      lappend scaled $word
    }
    $command {*}$scaled -corner $corner
  }
  incr commands
}
if {$commands == 0} {
  utl::error FLW 941 "No set_layer_rc or set_wire_rc in $source_file."
}

# The platform's via values replace the technology LEF's in the database, and
# the stock detailed placement sources the platform's script itself, so the
# databases from placement on carried 2 ohm a cut, and the final extraction
# took that: its nets had a quarter of the sign-off's resistance, which takes
# the kit's values, the LEF's (runs/spares.rst). Each stage that sources this
# file therefore sets every cut layer to the LEF's resistance again.
set cuts [dict create]
set stream [open $::env(TECH_LEF)]
set layer ""
set type ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
    set type $kind
  } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set type ""
  }
}
close $stream
if {[dict size $cuts] == 0} {
  utl::error FLW 941 "No cut-layer resistance in $::env(TECH_LEF)."
}
dict for {name ohms} $cuts {
  set cut [[ord::get_db_tech] findLayer $name]
  if {$cut ne "NULL"} {
    $cut setResistance $ohms
  }
}

