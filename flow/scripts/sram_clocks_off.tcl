source [file join [file dirname [info script]] common.tcl]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops, so their clock pins leave the clock net here and join the register tree after it.
# A pin behind its own clock gate stays there, since the gate is a sink of the register tree.
foreach inst [macros_of fakeregfile_64x64] {
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    $iterm disconnect
  }
}
