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
