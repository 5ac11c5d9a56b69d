# The gates of the release 1.1 ECO come from this build of the changed RTL: the release 1.0 synthesis with slice
# and tile control kept apart, so that the logic of each stays on its own side of the die. The layout is proved
# against the flat build.
set_keep_hierarchy slice tile_control
source [file join [file dirname [info script]] synth.tcl]
