# Hold repair without padding

# The router's hold repair also pads ends that already meet the hold margin, against
# crosstalk that no limit of ours asks for. Those pads were most of the hold buffers left
# once the scan chains followed the clock leaves, so every repair keeps to the ends that
# miss the margin.
if {[info commands repair_timing_padded] eq ""} {
  rename repair_timing repair_timing_padded
  proc repair_timing {args} {
    if {[lsearch -exact $args -recover_power] >= 0} {
      return [uplevel 1 [list repair_timing_padded {*}$args]]
    }
    uplevel 1 [list repair_timing_padded {*}$args -hold_missed_only]
  }
}
