# Kasos-TPG placement padding

# keep ties off their neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep free sites beside the x1 AOI and OAI cells that the kit update bans,
# so that its ECO can put the wider x2 cell in the same place.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] in $::env(PAD_MASTERS)} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left $::env(PAD_SITES) -right $::env(PAD_SITES)

# Put each clock buffer of no field that drives only cells of one field into
# that field, so that legalization keeps it beside its loads. Left out, the
# tree's buffers were pushed to the field's edge: a leaf of the register
# port's clock stood 375 um from its registers (run 44). Repair buffers stay
# free, since joining them too cost 0.7 ns of setup slack (run 45).
# The tree builder legalizes its new buffers outside every field, so with
# relocate set each joining buffer is also moved to the middle of its loads.
# Joined where they stood, the fit engines' leaf buffers all lay along the
# east field's west edge, up to 300 um from their registers (run 80).
proc move_to_loads {inst} {
  set x 0
  set y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set box [[$load getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads} {
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  }
}

proc join_fields {{relocate 0}} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "CLOCK"} {
          lappend groups NULL
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getIoType] eq "INPUT"} {
            lappend groups [[$load getInst] getGroup]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $inst
        if {$relocate} {
          move_to_loads $inst
        }
        incr joined
        set changed 1
      }
    }
  }
  puts "fields: $joined clock buffers joined the field of their loads"
}
