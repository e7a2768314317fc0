Trial synthesis and first placement
===================================

The first full synthesis of the RTL (commit 351a946) gave 43,798 cells, 14,759 of them
registers, with 7,164 um2 of standard cells and 13,515.5 um2 of macros. The floorplan sized the
core at 52% from that area, 450.52 x 89.91 um, and the first detailed placement reached the
following, with ideal clocks::

    register to register on clk      -90.5 ps   u_degree.p1_group, allocator count, bank 7 wd_in
    register to output               +150 ps
    overall                          -3,594 ps

The overall figure came from the constraints, not the design. The bound of 1 ns on ``preset_n``
also reached ``apb_pready``, whose output budget is 4.5 ns, so the path could never be met. The
scan ports were given 3 ns against the 1 ns clock in the layout flow. ``preset_n`` to
``apb_pready`` now has a false path with its reason (the APB master shares that reset), and the
scan port delays are 30% of the shift clock's period in each mode.

The register paths were the allocator round trip and the prefix adder. The allocator then
took a registered ``room`` flag in place of a comparator after the counter, and the next
placement (commit 9b0557c) met setup with 4.2 ps at SS and ideal clocks. The review asks for
100 ps on the allocator paths (DR-12), and that is not yet shown.
