# Count the prefetch walker's read one cycle late, a register added on the event of CNT_PREFETCH
FILENAME ~ /ftq_prefetch\.sv$/ && $0 == "  assign event_prefetch = read_enable;" {
  print "  always_ff @(posedge clk) begin"
  print "    event_prefetch <= read_enable;"
  print "  end"
  next
}
{ print }
