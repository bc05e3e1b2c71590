# Give dp_flush_tag one cycle after its flush pulse, a register added at the output
FILENAME ~ /hallway_ftb\.sv$/ && $0 == "  // Return stack and next address" {
  print "  logic [5:0] dp_flush_tag_early;"
  print ""
  print "  always_ff @(posedge clk_core) begin"
  print "    dp_flush_tag <= dp_flush_tag_early;"
  print "  end"
  print ""
}
FILENAME ~ /hallway_ftb\.sv$/ && $0 == "    .dp_flush_tag        (dp_flush_tag)," {
  print "    .dp_flush_tag        (dp_flush_tag_early),"
  next
}
{ print }
