# Corner parasitics from one extraction. Sign-off times the slow corner at max RC and the fast one at min
# RC: its SPEF for each corner is the one extraction with the capacitance unit scaled, 1.12 pF at slow and
# 0.88 pF at fast (the C_UNIT lines of its parasitics). The flow's timing sessions read the same scaling,
# so that their slack correlates with sign-off's.
proc write_corner_spefs {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  set root [file rootname $spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
      error "$spef: no '*C_UNIT 1 PF' line to scale"
    }
    set out [open ${root}_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}
