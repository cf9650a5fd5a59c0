# Release 2.0's routed layout leaves one way into a bank pin that the router's
# last check rejects. Coordinates are in database units (nm), paths as the
# router wrote them.

# Bank 3's A_DOUT[62], entered from Metal3 below the pin with a jog on its
# corner (NS Metal): the jog moves inside the pin, as the router draws it where
# it comes from the track above.
edit_wire _000180_ {
    {Metal2 {{1717440 1380540} {1717440 1380740}} {}}
    {Metal2 {{1717440 1380740} {1717640 1380740}} {}}
    {Metal2 {{1716480 1380540} {1717440 1380540}} {}}
} {
    {Metal2 {{1716480 1380540} {1717640 1380540}} {}}
    {Metal2 {{1717640 1380540} {1717640 1380740}} {}}
}
