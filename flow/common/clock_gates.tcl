# Clock gate checks

proc clock_gate_check {} {
  set scan_en [scan_enable_net]
  set gates 0
  set rewired 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
      # A gate whose test enable is tied would stay shut during shift and cut its chain.
      $enable disconnect
      $enable connect $scan_en
      incr rewired
      utl::warn FLW 920 "[$inst getName]: SE was not on scan_en, now joined"
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [expr {$gated eq "NULL" ? 0 : [llength [$gated getITerms]] - 1}]
    utl::info FLW 921 "clock gate [$inst getName] drives $sinks pins"
  }
  utl::info FLW 922 "clock gates: $gates, $rewired rejoined to scan_en"
}
