# Release 2.0's routed layout leaves two ways into bank pins that the router's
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

# Bank 1's A_BIST_REN tie, whose jog above its pin came within 0.15 um of the
# next pin's (Metal Spacing, 0.21 um): it now runs straight in at the pin's
# height.
edit_wire net26843 {
    {Metal2 {{1234560 1751660} {1234560 1751820}} {}}
    {Metal2 {{1234080 1751400} {1234080 1751820}} {}}
    {Metal2 {{1234080 1751820} {1234560 1751820}} {}}
    {Metal2 {{1234560 1751660} {1234960 1751660}} {}}
} {
    {Metal2 {{1234080 1751400} {1234080 1751660}} {}}
    {Metal2 {{1234080 1751660} {1234960 1751660}} {}}
}
