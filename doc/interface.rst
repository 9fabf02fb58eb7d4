Interface of the in-order delivery unit
=======================================

The unit has one clock for its datapath (``core_clk``, 937.5 MHz) and one for
its register slave (``axi_clk``, 468.75 MHz, rising with every other rising
edge of ``core_clk``). Every port is sampled or driven by a register on the
rising edge of its clock. Both resets are synchronous and active low.

``TABLE_ENTRIES`` is 16, set in ``rtl/common/iod_pkg.sv``, and an
entry number takes 4 bits. The partition port widths below are for that
value.

Top-level ports
---------------

=========================  =====  =========  ==========  ===================================================
Port                       Dir    Width      Clock       Use
=========================  =====  =========  ==========  ===================================================
``core_clk``               in     1                      Datapath clock
``axi_clk``                in     1                      Register slave clock, ``core_clk`` divided by 2
``core_rst_n``             in     1          core_clk    Datapath reset
``axi_rst_n``              in     1          axi_clk     Register slave reset
``descriptor_in_valid``    in     4          core_clk    One bit for each slice
``descriptor_in_data``     in     384        core_clk    Slice s on bits 96s+95 to 96s
``descriptor_in_ready``    out    4          core_clk    One bit for each slice
``enqueue_out_valid``      out    4          core_clk    One bit for each slice
``enqueue_out_data``       out    384        core_clk    Slice s on bits 96s+95 to 96s
``enqueue_out_ready``      in     4          core_clk    One bit for each slice
``departure_valid``        in     8          core_clk    One bit for each departure link
``departure_data``         in     128        core_clk    Link k on bits 16k+15 to 16k
``axi_awvalid``            in     1          axi_clk
``axi_awready``            out    1          axi_clk
``axi_awaddr``             in     12         axi_clk     Byte address
``axi_wvalid``             in     1          axi_clk
``axi_wready``             out    1          axi_clk
``axi_wdata``              in     32         axi_clk
``axi_wstrb``              in     4          axi_clk
``axi_bvalid``             out    1          axi_clk
``axi_bready``             in     1          axi_clk
``axi_bresp``              out    2          axi_clk     OKAY (0) or SLVERR (2)
``axi_arvalid``            in     1          axi_clk
``axi_arready``            out    1          axi_clk
``axi_araddr``             in     12         axi_clk     Byte address
``axi_rvalid``             out    1          axi_clk
``axi_rready``             in     1          axi_clk
``axi_rdata``              out    32         axi_clk
``axi_rresp``              out    2          axi_clk     OKAY (0) or SLVERR (2)
``axi_irq``                out    1          axi_clk     High while an enabled error bit is set
``scan_en``                in     1                      Shift enable, 0 in functional mode
``scan_in``                in     8          scan_clk    One bit for each chain
``scan_out``               out    8          scan_clk    One bit for each chain
=========================  =====  =========  ==========  ===================================================

Descriptor
~~~~~~~~~~

A descriptor is 96 bits. The unit reads three fields and carries every bit to
``enqueue_out_data`` unchanged.

=======  =====================================================================
Bits     Field
=======  =====================================================================
23:0     D_ID, the destination address that the table matches
29:24    Egress port, 0 to 63, as the route lookup chose it
32:30    Source port within the slice (unit ingress port 8s + this, on slice s)
95:33    Carried unchanged (S_ID, buffer handle, length, class)
=======  =====================================================================

Departure notice
~~~~~~~~~~~~~~~~

Link k carries the departures of egress ports 8k to 8k+7, one frame a notice,
while ``departure_valid[k]`` is high.

=======  =====================================================================
Bits     Field
=======  =====================================================================
4:0      Unit ingress port of the frame, 0 to 31
7:5      Egress port within the group (egress port 8k + this)
15:8     Reserved by the buffer manager, not read
=======  =====================================================================

Partition ports
---------------

Every partition port is registered inside the partition. The top places a
station register beside each partition pin of the ``table_``, ``snapshot_``,
``drained_`` and ``status_`` buses, and connects the descriptor, enqueue and
departure ports straight to its own ports. The one gate between them is on
``descriptor_in_ready``: the top's port is the AND of the slice's ready and
the slice's reset pin, so that it is low in every cycle in which that pin is
low.

iod_slice
~~~~~~~~~

=============================  =====  =========  =============================================
Port                           Dir    Width      Use
=============================  =====  =========  =============================================
``core_clk``                   in     1
``core_rst_n``                 in     1          Reset from the top's reset stations
``scan_en``                    in     1
``scan_in``                    in     8
``scan_out``                   out    8
``descriptor_in_valid``        in     1
``descriptor_in_data``         in     96
``descriptor_in_ready``        out    1
``enqueue_out_valid``          out    1
``enqueue_out_data``           out    96
``enqueue_out_ready``          in     1
``table_valid``                in     1          One command in this cycle
``table_command``              in     2          ARM (0), SNAPSHOT (1), CANCEL (2), 3 unused
``table_entry``                in     4          Entry t of the command
``table_value``                in     24         Entry t's value
``table_mask``                 in     24         Entry t's mask, 1 compares the bit
``table_old_port``             in     6          Entry t's old egress port
``table_new_port``             in     6          Entry t's new egress port
``table_enable``               in     1          Level, high once every sweep has ended
``snapshot_valid``             out    1          One beat in this cycle
``snapshot_beat``              out    1          Beat b carries ports 4b to 4b+3
``snapshot_entry``             out    4          Entry of the SNAPSHOT
``snapshot_count``             out    64         Port 4b+j's enqueue count on bits 16j+15 to 16j
``drained_event``              in     128        Bit 16p+t: pair (port p, entry t) drained
``status_sweep_done``          out    1          Level, the counter sweep has ended
``status_busy``                out    16         Level, bit t: some port of t is held
``status_multiple_hit``        out    1          Pulse, once for each descriptor that matched two or more active entries
``status_full``                out    1          Level, the held store refuses descriptors
=============================  =====  =========  =============================================

iod_drain
~~~~~~~~~

=============================  =====  =========  =============================================
Port                           Dir    Width      Use
=============================  =====  =========  =============================================
``core_clk``                   in     1
``core_rst_n``                 in     1          Reset from the top's reset stations
``scan_en``                    in     1
``scan_in``                    in     8
``scan_out``                   out    8
``departure_valid``            in     8          As at the top
``departure_data``             in     128        As at the top
``table_valid``                in     1
``table_command``              in     2
``table_entry``                in     4
``table_old_port``             in     6
``snapshot_valid``             in     4          Slice s on bit s
``snapshot_beat``              in     4          Slice s on bit s
``snapshot_entry``             in     16         Slice s on bits 4s+3 to 4s
``snapshot_count``             in     256        Slice s on bits 64s+63 to 64s
``drained_event``              out    512        Slice s on bits 128s+127 to 128s
``status_sweep_done``          out    1          Level, the bank sweep has ended
``status_armed``               out    1          Pulse, the pending snapshot is armed in full
``status_cancel_done``         out    1          Pulse, a CANCEL has been carried out
=============================  =====  =========  =============================================

Every table command carries all fields of entry t, so that neither partition
keeps more of the table than it needs. u_drain has no pins for the value, the
mask and the new port.

Registers
---------

The registers are 32 bits wide at byte addresses on ``axi_awaddr`` and
``axi_araddr``. Bits not listed read as 0 and are ignored on write. Write 0
to them, because a later revision of the register map can give them a
meaning: software written for revision 0 that writes all ones to
IRQ_ENABLE enables ``store_full`` in revision 1. An access
to an address not listed, with ``addr[1:0]`` not zero, or a write whose
``axi_wstrb`` is not ``4'b1111``, is answered SLVERR, has no effect and sets
``ERROR.decode``.

==========  ===============  ======  ==============================================================
Address     Name             Access  Contents
==========  ===============  ======  ==============================================================
0x000       IDENTITY         RO      [31:16] 0x10D0, [15:8] register map revision (1), [7:0] TABLE_ENTRIES (16)
0x004       CONTROL          RW      [0] ``allow_overlap``: ARM skips the overlap test. Keep it
                                     at 0 in operation. While two active entries match one D_ID,
                                     the first match alone decides and the other entry's route
                                     change does not hold that D_ID, so its frames can leave out
                                     of order.
0x008       STATUS           RO      [0] ``ready``: every sweep has ended,
                                     [1] ``snapshot_busy``: a SNAPSHOT is sent and not yet armed or cancelled,
                                     [2] ``cancel_busy``: a CANCEL is sent and not yet reported done,
                                     [7:4] ``store_full``: slice s's held store refuses descriptors
0x00C       ERROR            RW1C    Sticky error bits, see below
0x010       IRQ_ENABLE       RW      Same layout as ERROR, bits 9 to 0
0x014       TIMEOUT          RW      [15:0] hold timeout (see the specification), reset value 0x0040
0x018       COMMAND          WO      [3:0] entry t, [9:8] operation: ARM (1) or SNAPSHOT (2), reads as 0
0x01C       ACTIVE           RO      [15:0] bit t: entry t is not idle
0x100+16t   ENTRY_VALUE      RW      [23:0] value of entry t
0x104+16t   ENTRY_MASK       RW      [23:0] mask of entry t, 1 compares the D_ID bit
0x108+16t   ENTRY_PORTS      RW      [5:0] old egress port, [13:8] new egress port
0x10C+16t   ENTRY_STATE      RO      [2:0] state code of entry t, as in the specification's entry states
==========  ===============  ======  ==============================================================

The entry registers cover t = 0 to 15, at 0x100 to 0x1FC. Apart from
TIMEOUT, every writable register, the entry registers included, resets to 0
with ``core_rst_n``. ``axi_rst_n`` leaves them all.

=====  ===================  ===========================================================
Bit    ERROR name           Set when
=====  ===================  ===========================================================
0      ``arm_overlap``      ARM refused: its value and mask overlap an active entry
1      ``arm_old_port``     ARM refused: an active entry has the same old egress port
2      ``arm_busy``         ARM refused: the entry is not idle
3      ``snapshot_state``   SNAPSHOT refused: the entry is not armed, or has had its SNAPSHOT
4      ``entry_write``      Write to ENTRY_VALUE, ENTRY_MASK or ENTRY_PORTS of an active entry refused
5      ``timeout``          A hold timer expired and its entry was aborted
6      ``multiple_hit``     A slice matched one descriptor against two or more active entries
7      ``decode``           Access to an unlisted address, unaligned, or with partial strobes
8      ``command``          COMMAND written with an unknown operation
9      ``store_full``       Some bit of ``STATUS.store_full`` was high while ``STATUS.ready`` was high (revision 1)
=====  ===================  ===========================================================

An ARM of an entry that is not idle sets ``arm_busy`` alone. An ARM of an
idle entry sets ``arm_overlap`` and ``arm_old_port`` together when both conditions hold.
``multiple_hit`` is set only while ``STATUS.ready`` is high.

``store_full`` is set at the end of every ``core_clk`` cycle in which some bit
of ``STATUS.store_full`` and ``STATUS.ready`` are both high as they stand in
that cycle, so it keeps a stall that a poll of STATUS can miss. A slice whose
``status_full`` first rises on its pins in cycle f (its store keeps no row
for another descriptor, and ``descriptor_in_ready`` is low) shows in
``STATUS.store_full`` in f+2 and in ERROR in f+3. With ``IRQ_ENABLE`` bit 9
set, ``axi_irq`` rises in the first ``axi_clk`` cycle that begins at f+5 or
later, and stays high while a store stays full. A write of 1 in a c0 in
which the set rule holds leaves the bit set (a new event wins over its
clear, as for every bit), so the bit clears only once no store is full. To
end the interrupt, clear ``IRQ_ENABLE`` bit 9, remove the cause, wait until
``STATUS.store_full`` reads 0, then write 1 to ERROR bit 9 and set
``IRQ_ENABLE`` bit 9 again. The specification's Store full error gives the
cycles around a store that fills, and the reset and sweep cases.

The register map's revision in ``IDENTITY[15:8]`` is 1 from release 1.2,
which adds ``store_full`` (ERROR and IRQ_ENABLE bit 9). Releases 1.0 and 1.1
read 0 there and have no bit 9.

Register access
---------------

The slave serves one access at a time. It takes a write when ``axi_awvalid``
and ``axi_wvalid`` are both high, and then raises ``axi_awready`` and
``axi_wready`` together for one cycle. It takes a read when ``axi_arvalid`` is
high and no write can be taken. A write therefore goes first when all three
valids are high, and a read goes first while only one of ``axi_awvalid`` and
``axi_wvalid`` is high. Ready rises one ``axi_clk`` cycle after the slave sees
valid, and only while ``STATUS.ready`` is high and the core has finished the
previous access.

Writes to the read-only registers (IDENTITY, STATUS, ACTIVE and ENTRY_STATE)
are ignored and answered OKAY. Writes to ENTRY_VALUE, ENTRY_MASK and
ENTRY_PORTS of an entry that is not idle, and refused commands, are answered
SLVERR and change nothing but ERROR. A read answered SLVERR returns 0.

Below, n is the ``axi_clk`` cycle in which ``axi_awready`` or ``axi_arready``
is high, and c0 is the first ``core_clk`` cycle of it. A read returns the
registers as they stand in c0, and a write takes effect at the end of c0. A
write to COMMAND is answered once its outcome is known: an ARM once the entry
is in force in every slice, a SNAPSHOT once it has been broadcast.

===============================================  ====================================  ================
Access                                           ``axi_bvalid`` or ``axi_rvalid``      ``axi_irq``
===============================================  ====================================  ================
Read or write of a register                      n+1
Decode error, refused entry write, unknown       n+1, SLVERR                           n+2
COMMAND operation
SNAPSHOT refused                                 n+2, SLVERR                           n+3
SNAPSHOT broadcast at once                       n+3
SNAPSHOT that waits for the pending slot         First cycle that begins at s+2 or
                                                 later
SNAPSHOT aborted while it waits                  First cycle that begins at y+3 or     With the response
                                                 later, SLVERR
ARM refused                                      n+4, SLVERR                           n+4
ARM accepted                                     n+5
===============================================  ====================================  ================

Here s is the ``core_clk`` cycle in which the SNAPSHOT is in the table
register, and y the first cycle in which its entry is cancelling (see the
specification). The ``axi_irq`` column applies when the error's bit is
enabled in IRQ_ENABLE.

A SNAPSHOT aborted while it waits sets ``ERROR.timeout`` only. While a
SNAPSHOT waits, the slave takes no other access. With TIMEOUT at 0 and a
pending slot that is never freed, it waits until a core reset.

When the response is taken in cycle r, the next ``axi_awready`` or
``axi_arready`` comes in r+2, or in the cycle after valid rises if that is
later.

``axi_irq`` is a register on ``axi_clk`` and is high while
``ERROR & IRQ_ENABLE`` is not zero. It changes in the first ``axi_clk`` cycle
that begins 2 or more ``core_clk`` cycles after ERROR or IRQ_ENABLE changes,
so a write that clears the last enabled bit in cycle n drops ``axi_irq`` in
n+2.
