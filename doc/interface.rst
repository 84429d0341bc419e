Dambulla-OPA interface specification
====================================

Dambulla-OPA turns a steering command into one heater drive code for each of
the 1,024 elements of an optical phased array. For every element it forms the
wanted phase, applies a band of the inverse thermal crosstalk matrix to the
phases around it, and maps the resulting power to a 16-bit code. This page
gives everything that is seen at the ports and in the register and memory map,
to the cycle where the cycle matters. The project's Python reference model is
bit-exact to it.

Eight identical slices of 128 elements (``u_slice_0`` to ``u_slice_7``, west to
east) work in lockstep. Element ``i`` of the array (0 to 1,023) is element
``j = i mod 128`` of slice ``s = i div 128``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.943 ns
     - command port, sequencer, access fabric, receive pipeline, slices, core half of the access bridge
   * - ``hclk``
     - 4.0 ns
     - AHB-Lite slave, host half of the access bridge

The two clocks are asynchronous. Either clock may be slowed or stopped.
While ``core_clk`` is stopped, a host access waits until it runs, also during
a core reset; before ``core_clk`` has first run, it may instead end with
ERROR. In the shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks
run at 10 ns. In the functional mode both are 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 20
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type (only bit 1 is used, see below)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size; only 3'b010 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``cmd_valid``
     - in
     - 1
     - ``core_clk``
     - command offered
   * - ``cmd_data``
     - in
     - 32
     - ``core_clk``
     - step ``[11:0]``, base phase ``[23:12]``, frame tag ``[31:24]``
   * - ``cmd_ready``
     - out
     - 1
     - ``core_clk``
     - command taken when ``cmd_valid`` and ``cmd_ready`` are both 1 at a rising edge
   * - ``rx_in_valid``, ``rx_in_data``
     - in
     - 1, 256
     - ``core_clk``
     - receive sample bus from the photodetector front end (west edge)
   * - ``rx_out_valid``, ``rx_out_data``
     - out
     - 1, 256
     - ``core_clk``
     - the same bus two cycles later (east edge)
   * - ``drv_code``
     - out
     - 128
     - ``core_clk``
     - drive code of stream ``s`` in bits ``16s+15:16s``
   * - ``drv_index``
     - out
     - 56
     - ``core_clk``
     - element index (0 to 127) of stream ``s`` in bits ``7s+6:7s``
   * - ``drv_valid``
     - out
     - 8
     - ``core_clk``
     - bit ``s`` qualifies stream ``s``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     -
     - scan chains: bit ``s`` (0 to 7) runs through slice ``s``, bit 8 through the top's ``core_clk`` registers, bit 9 through its ``hclk`` registers

``ahb_htrans[0]`` only separates SEQ from NONSEQ and BUSY from IDLE. The slave
treats SEQ like NONSEQ and BUSY like IDLE, so it reads bit 1 alone.

Arithmetic
----------

All phases are unsigned 12-bit fractions of one turn (4,096 counts a turn), and
every phase sum wraps modulo 4,096. A command gives ``step`` and ``base``.

.. code-block:: text

   phase[i] = (base + i * step + offset[i]) mod 4096

The power of element ``i`` uses the fifteen coefficients ``coef[i][t]``,
``t = 0..14``, of its matrix row, where ``t`` stands for the neighbour
``i + t - 7``. A phase of an element outside 0..1,023 counts as zero.

.. code-block:: text

   power[i] = sum over t = 0..14 of coef[i][t] * phase[i + t - 7]

Coefficients are signed 16-bit integers, so every product fits 28 bits and the
sum fits a signed 32-bit integer without overflow. The mapper then forms:

.. code-block:: text

   clamped = max(power[i], 0)                  (31-bit unsigned)
   heat    = (clamped * scale[i]) >> 16        (floor, at most 31 bits)
   root    = floor(sqrt(heat))                 (at most 46,340)
   code[i] = min(root, ceiling[i])             (16 bits)

``scale`` is an unsigned 16-bit fraction (``scale / 65536``) and ``ceiling`` an
unsigned 16-bit code. A ceiling of zero forces the code to zero.

Memory words
------------

Each slice holds 128 matrix rows and 128 calibration words.

A matrix row is 256 bits. Coefficient ``t`` lies in bits ``16t+15:16t``, and
bits ``255:240`` are reserved. The host sees a row as eight 32-bit words: word
``k`` holds coefficient ``2k`` in bits ``15:0`` and coefficient ``2k+1`` in
bits ``31:16`` (word 7 holds coefficient 14 and the reserved half).

A calibration word is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``11:0``
     - ``offset``, unsigned phase
   * - ``15:12``
     - reserved
   * - ``31:16``
     - ``scale``
   * - ``47:32``
     - ``ceiling``
   * - ``63:48``
     - reserved

The host sees it as word 0 (bits ``31:0``) and word 1 (bits ``63:32``).
Reserved bits are stored as written and read back, and the arithmetic ignores
them. Memory contents are not initialised by any reset and survive both.

Steering command and update
---------------------------

A command is taken at a rising edge of ``core_clk`` at which ``cmd_valid`` and
``cmd_ready`` are both 1. Call that edge the command's acceptance edge ``a``.
Each taken command starts one update of all 1,024 elements. ``cmd_valid`` may
fall, and ``cmd_data`` change, before a command is taken; only their values
at the acceptance edge count.

``cmd_ready`` is a register output. After a command is taken at edge ``a``,
``cmd_ready`` is 0 at edges ``a + 1`` to ``a + T - 1`` and 1 again at edge
``a + T`` (``T`` is the update interval below). A source that holds ``cmd_valid`` at 1
therefore has its commands taken exactly ``T`` cycles apart, and updates run
back to back with no idle cycle. ``cmd_ready`` is also 0 while the core is in
reset and until the slices have loaded their edge calibration words after the
reset (see Resets).

The update interval is ``T = 128 * E`` cycles, with ``E = ceil(15 / LANES)``
cycles per element. ``LANES`` is 5 in this design, so ``E = 3`` and
``T = 384``.

Drive-code streams
------------------

Each slice sends one stream to the heater DAC array. This section gives the
streams with every bit of ``DRIVE_MASK`` at 0, as after a core reset; the
section Drive mask gives what a set bit changes. For every update, stream
``s`` carries exactly 128 codes, one for each element ``j = 0..127`` of slice
``s`` in increasing order. For each code ``drv_valid[s]`` is 1 for exactly one
cycle, with ``drv_index`` equal to ``j`` and ``drv_code`` equal to
``code[128s + j]`` in that cycle. Consecutive codes of one update are exactly
``E`` cycles apart, and the eight streams are in the same cycles. Between
updates ``drv_valid`` is 0, and ``drv_code`` and ``drv_index`` are only
meaningful while ``drv_valid`` is 1.

The last code of an update (``drv_index = 127``) appears at most ``T + 40``
cycles after the acceptance edge, counted to the rising edge at which the
ports hold the code. In this design the delay from the acceptance
edge to each code is a constant, so with commands taken every ``T`` cycles the
last codes of consecutive updates are exactly ``T`` cycles apart.

Receive pass-through
--------------------

``rx_out_valid`` and ``rx_out_data`` repeat ``rx_in_valid`` and ``rx_in_data``
exactly two ``core_clk`` cycles later. The value that the inputs hold at rising
edge ``n`` is the value that the outputs hold at rising edge ``n + 2``.
Every valid sample is passed, each exactly once; an isolated one-cycle valid
gives an isolated one-cycle ``rx_out_valid``. While ``rx_out_valid`` is 0,
``rx_out_data`` holds the last sample that came with a valid. The pipeline has
no reset and passes samples during and after a core reset alike. Its outputs are
defined from the third rising edge of ``core_clk`` on.

Register and memory map
-----------------------

The AHB-Lite slave decodes ``ahb_haddr[19:0]``. Every access is a 32-bit word
(``ahb_hsize = 3'b010``, ``ahb_haddr[1:0] = 0``).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00000``
     - ``ID``
     - RO
     - ``0x4F504131``
     - design identifier
   * - ``0x00004``
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy``: a taken command's last drive code has not been sent yet; bit 1 ``cmd_ready``: the value of the port; bit 2 ``loaded``: every slice holds its edge calibration words; bits ``15:8`` ``last_tag``: frame tag of the last completed update; other bits 0
   * - ``0x00008``
     - ``UPDATE_COUNT``
     - RO
     - 0
     - updates completed since the core reset, modulo 2^32
   * - ``0x0000C``
     - ``CONFIG``
     - RO
     - see contents
     - bits ``3:0`` ``LANES``; bits ``25:16`` ``T``
   * - ``0x00010``
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - ``0x00014``
     - ``DRIVE_MASK``
     - RW
     - 0
     - added in release 1.3: bits ``7:0`` ``mask``, bit ``s`` holds stream ``s`` off (see Drive mask); bits ``31:8`` read 0 and ignore writes
   * - ``0x10000`` + offset
     - matrix
     - RW
     -
     - offset ``[15]`` broadcast, ``[14:12]`` slice, ``[11:5]`` element ``j``, ``[4:2]`` word ``k`` of the row
   * - ``0x20000`` + offset
     - calibration
     - RW
     -
     - offset ``[15]`` broadcast, ``[14:12]`` slice, ``[11:5]`` element ``j``, ``[2]`` word; ``[4:3]`` must be 0

An update is complete when its last drive code is sent, that is, in the
cycle in which slice 0 sends its code for element 127, whether or not
``DRIVE_MASK`` lets that code through to the ports. ``STATUS`` and
``UPDATE_COUNT`` change two cycles after that code. A read of ``STATUS`` or
``UPDATE_COUNT`` returns their values at one rising edge of ``core_clk``
between the end of its address phase and its response. ``busy`` rises one
cycle after the acceptance edge, and after a core reset ``loaded`` rises one
cycle before ``cmd_ready``.

A write with the broadcast bit set writes the same word in all eight slices
(the slice field is ignored). A read with the broadcast bit set ends with an
ERROR response.

A write to a read-only register is ignored and ends OKAY. Every other address
(including ``0x00018`` and ``0x0001C``, and a calibration address with offset
bits ``[4:3]`` not zero), any size
other than 32 bits and any address with ``ahb_haddr[1:0]`` not zero end with
the two-cycle ERROR response of AHB-Lite, and have no effect.

Host access timing
------------------

The slave holds one access at a time. It takes a transfer in the address phase
(``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all 1) and holds
``ahb_hreadyout`` at 0 in the data phase until the access has been carried out
in the ``core_clk`` domain and its answer has crossed back. At the rated clocks
``ahb_hreadyout`` is low for 4 or 5 ``hclk`` cycles of a register access and
6 or 7 of a matrix or calibration word access, the longer when the access
waits for an update, and one cycle more when its address phase lies in the
last cycle of a previous access that ended OKAY or in the first ``hclk``
cycle after ``hresetn`` rises. Every access ends within 40 ``hclk`` cycles
while both clocks run. With no transfer in progress ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0. ``ahb_hrdata`` is only meaningful in the last cycle of a
read's data phase.

Matrix rows and calibration words are stored whole, so a write of one 32-bit
word is a read, merge and write of the whole row or word inside the slice. An
update has priority for every SRAM, and a host access waits for free SRAM
cycles, which every element of an update leaves. A read returns the word as
last written.

Host writes and updates on the same word
----------------------------------------

- A write whose response (``ahb_hreadyout`` rising) comes before the
  acceptance edge of a command is seen by that command's update and by every
  later one. This holds for the edge calibration words (elements 0 to 7 and
  121 to 127), which the slices keep in a buffer that every host write to them
  also updates in the same cycle.
- A write that completes while an update runs may or may not be seen by that
  update. Each field that the write changes (a coefficient, ``offset``,
  ``scale`` or ``ceiling``) is then taken, for that update, either with its old
  value or with its new one; the order is free, and the choice can differ
  between fields. An element's phase is formed once in each update, so every
  power that uses it sees the same offset. Every later update sees the new
  value.
- A read during an update returns the stored word and does not disturb the
  update.

Drive mask
----------

Added in release 1.3. ``DRIVE_MASK`` lets the host hold one or more streams
off, for example while one bank of the heater DAC array is brought up or
calibrated, while updates go on in the other slices.

- While bit ``s`` of ``DRIVE_MASK`` is 1, ``drv_valid[s]`` is 0 at the port.
  Stream ``s``'s fields of ``drv_code`` and ``drv_index`` are not changed:
  they carry what they carry with the bit at 0. A code whose cycle falls
  while its bit is 1 is dropped, never delayed: it does not appear later,
  and every code that is not masked appears in its own cycle.
- While bit ``s`` is 0, stream ``s`` is as the section Drive-code streams
  gives.
- The mask acts on the ports alone. The updates, ``cmd_ready``, ``STATUS``,
  ``UPDATE_COUNT``, the update interval ``T`` (384 cycles) and the delay
  from the acceptance edge to the last code (at most ``T + 40`` cycles) are
  the same with any mask: the sequencer watches slice 0's stream ahead of
  the mask, so an update completes as before, also with bit 0 set.
- Bits ``31:8`` read 0, and a write ignores them.

A write of ``DRIVE_MASK`` takes effect at one rising edge of ``core_clk``
between the write's address phase and its response, and the ports show the
new mask from the edge after that. As elsewhere in this specification, a
mask holds at an edge when the ports show its effect at that rising edge. The new mask holds at the ports at the
first rising edge of ``core_clk`` after ``ahb_hreadyout`` rises to end the
write, and at every later edge until the next write or core reset. At the
edges from the end of the write's address phase to that edge, either the
old or the new mask may hold, and once the new mask holds, the old one does
not return. A mask that changes while an update runs therefore holds off,
or lets through, each code of that update whole: each ``drv_valid[s]``
pulse is either sent in its cycle or dropped.

A write that a core reset ends is never carried out after the reset. A
write that a host reset abandons takes effect, if at all, before the next
access is carried out. At the five edges after ``core_rst_n`` falls, at
which codes of the interrupted update may still appear, either the old mask
or 0 may hold.

A read returns the mask as last written. Software tells release 1.3 from
earlier releases by ``DRIVE_MASK``. While the core is out of reset (once an
access to ``ID`` has ended OKAY), an access to ``0x00014`` ends OKAY on
release 1.3 and with ERROR on releases 1.0 to 1.2.2. During a core reset
every access ends with ERROR, so the test means nothing then. ``ID`` and
``CONFIG`` are the same in all releases.

Resets
------

``core_rst_n`` is asserted asynchronously and released synchronously inside
the design, through a synchronizer and two further register stages, so that
every register sees the reset start and end in the same cycle. Only
``cmd_ready`` is cleared at once, from the synchronizer, as below. It must
be held low for at least 24 ``core_clk`` cycles, which is more than three ``hclk``
periods, with ``core_clk`` running.

A core reset alone:

- stops any update at once. ``drv_valid`` is 0 at every rising edge from the
  sixth after ``core_rst_n`` falls until the first code of an update taken
  after the reset. No code of an interrupted update appears after the reset.
- sets ``cmd_ready`` to 0 asynchronously as ``core_rst_n`` falls, at most
  473 ps later at the port (one period less the port's 470 ps output
  budget). No command is taken at a rising edge after ``cmd_ready`` has
  fallen, and a source whose path takes the whole budget sees 0 at every
  edge from one period after the fall. A command taken at an earlier edge
  starts an update that the reset stops. After ``core_rst_n`` rises,
  ``cmd_ready`` stays 0 while the slices reload their edge calibration
  words, and is 1 at most 64 cycles after the rise. A command that the
  source keeps offering is taken at the first edge at which ``cmd_ready``
  is 1, and starts its update.
- clears ``STATUS`` (but ``loaded`` and ``cmd_ready`` follow the above),
  ``UPDATE_COUNT``, ``SCRATCH`` and ``DRIVE_MASK`` (release 1.3). Like
  ``SCRATCH``, ``DRIVE_MASK`` is cleared when the design's internal reset
  starts, and is 0 at the first access that the slave takes after the
  reset.
- ends a host access that is in progress with an ERROR response, unless the
  slave has taken its answer before it sees the reset. Such an access ends
  OKAY and has taken effect. A write that ends with ERROR may or may not
  have taken effect. Any transfer that starts while the
  slave sees the core in reset ends with ERROR at once. The slave sees the core
  reset, through a synchronizer and with ``core_clk`` running, at most four
  ``hclk`` cycles after ``core_rst_n`` falls, and sees its end at most four
  ``hclk`` cycles after the design's internal reset ends, which is three
  ``core_clk`` cycles after ``core_rst_n`` rises.
- leaves the memories, the ``hclk`` side and the receive pipeline untouched.

``hresetn`` is synchronous to ``hclk`` and resets the slave and the host half
of the access bridge directly. It must be held low for at least 16 ``hclk``
cycles. It may be asserted only while ``core_clk`` runs at least twice as fast
as ``hclk``, and ``core_clk`` must keep running until ``hresetn`` rises.
During it ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, and no transfer is
taken. A transfer whose address phase is in the first ``hclk`` cycle after
``hresetn`` rises is taken and carried out normally. A host reset alone:

- abandons an access in progress. The core domain may still carry out such an
  access, so a write may take effect. No answer of it is ever taken as the
  answer of a later access.
- leaves the core domain untouched: updates, commands, drive codes and the
  receive pipeline go on, and ``SCRATCH`` and ``DRIVE_MASK`` keep their
  values. A write to either that the host reset abandons may still take
  effect.

Both resets may be asserted together, in either order and at any time relative
to each other, with the same results as above.
