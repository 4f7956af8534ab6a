# sign-off extracts once and times the slow and fast corners on that capacitance scaled by 1.12 and
# 0.88. Each corner reads a copy of the SPEF with its capacitance unit scaled, named from prefix
proc read_scaled_spef {spef scales prefix} {
  set source [open $spef]
  set text [read $source]
  close $source
  dict for {corner scale} $scales {
    set scaled_text $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled_text "*C_UNIT $scale PF" scaled_text]} {
      error "eco: no capacitance unit of 1 PF in $spef"
    }
    set scaled [open ${prefix}_$corner.spef w]
    puts -nonewline $scaled $scaled_text
    close $scaled
    read_spef -corner $corner ${prefix}_$corner.spef
    file delete ${prefix}_$corner.spef
  }
}
