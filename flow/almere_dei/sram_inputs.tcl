# The chip's SRAM inputs that a signal drives, and the point beside a pin just outside the halo
# (beside_sram_pin, shared with the partition's line stores)
source flow/dei_edi/sram_pins.tcl

# Every input pin of the chip's SRAMs (not the partition) whose net a signal drives: no clock, no tie
proc sram_signal_inputs {block} {
  set pins {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock] || [$sram getName] eq "u_edi"} {
      continue
    }
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
