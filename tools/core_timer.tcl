# The router's timer has sta's all_fanin and all_fanout as get_fanin and get_fanout.
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  interp alias {} all_fanin {} get_fanin
  interp alias {} all_fanout {} get_fanout
}
