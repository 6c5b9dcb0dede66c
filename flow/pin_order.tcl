# The resizer connects the pins of a net it buffers in an order that follows the addresses of its
# objects, and global routing follows that order. Each stage that repairs puts the pins of every
# net in name order before the nets are routed, so that a run repeats the layout of another.
proc canonical_pin_order {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[lsearch -exact [lmap iterm [$net getITerms] { [$iterm getInst] isDoNotTouch }] 1] >= 0} continue
    set pins [lmap iterm [$net getITerms] { list [$iterm getName /] $iterm }]
    set sorted [lsort -index 0 $pins]
    if {$pins eq $sorted} continue

    foreach pin $sorted { [lindex $pin 1] disconnect }
    # connect puts a pin first
    foreach pin [lreverse $sorted] { [lindex $pin 1] connect $net }
    incr count
  }
  puts "pin order: $count nets put in name order"
}
