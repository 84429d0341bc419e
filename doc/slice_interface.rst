Slice interface
===============

``opa_slice`` is hardened once and placed eight times. It has one parameter,
``LANES`` (default 5), which the top never overrides. ``E = ceil(15 / LANES)``
and ``T = 128 * E``. Every port is on ``core_clk``, and every output is driven
straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register of the top; the slice registers it once more before use
   * - ``slice_index``
     - in
     - 3
     - position ``s`` of the slice, strapped by the top
   * - ``seq_start``
     - in
     - 1
     - one-cycle start of an update
   * - ``seq_step``, ``seq_base``
     - in
     - 12, 12
     - the command's step and base phase, valid with ``seq_start``
   * - ``seq_ready``
     - out
     - 1
     - the slice holds all fifteen edge calibration words (0 in reset and while reloading them)
   * - ``acc_req_valid``
     - in
     - 1
     - one-cycle host request
   * - ``acc_req_write``
     - in
     - 1
     - 1 for a write
   * - ``acc_req_addr``
     - in
     - 11
     - ``[10]`` 0 matrix, 1 calibration; ``[9:3]`` element ``j``; ``[2:0]`` 32-bit word (0 to 7 for a row, 0 or 1 for a calibration word)
   * - ``acc_req_wdata``
     - in
     - 32
     - write data
   * - ``acc_rsp_valid``
     - out
     - 1
     - one-cycle answer to each request, reads and writes alike
   * - ``acc_rsp_rdata``
     - out
     - 32
     - read data with ``acc_rsp_valid`` (0 for a write)
   * - ``halo_w_out_phase``, ``halo_e_out_phase``
     - out
     - 84, 84
     - own phases of elements 0 to 6 (west) and 121 to 127 (east), element ``0`` or ``121`` in bits ``11:0``
   * - ``halo_w_in_phase``, ``halo_e_in_phase``
     - in
     - 84, 84
     - the west neighbour's elements 121 to 127 and the east neighbour's elements 0 to 6, same layout; the top ties the outer inputs of slices 0 and 7 to zero
   * - ``drv_code``, ``drv_index``, ``drv_valid``
     - out
     - 16, 7, 1
     - the slice's drive-code stream
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 1, 1, 1
     - scan; ``scan_mode`` is also the clock gates' test enable
   * - ``scan_out``
     - out
     - 1
     - end of the slice's chain (0 in the RTL; the chain is stitched in the layout)

Rules between the top and the slices
------------------------------------

- The top sends ``seq_start`` to all eight slices in the same cycle, only when
  every ``seq_ready`` is 1, and never twice within ``T`` cycles. A slice
  starts the multiply-accumulate of element 0 a fixed number of cycles
  ``F_s`` after it samples ``seq_start`` (at most 8), so starts ``T`` apart
  keep the multiply-accumulate unit busy without a gap.
- Each drive code leaves a fixed number of cycles after the start. The last
  code of an update leaves at most ``T + 28`` cycles after the slice samples
  ``seq_start``.
- Halo outputs change only at a fixed cycle after ``seq_start`` (the same in
  every slice), when the new update's edge phases are formed, and hold until
  the next update's. A slice samples its halo inputs at a fixed later cycle.
- With the cycle numbered 0 in which ``seq_start`` is at the slice's pins, the
  halo outputs are loaded at the end of cycle 2, the halo inputs are captured
  at the end of cycle 3, and element 0 starts in cycle 5 (``F_s = 5``). When
  starts come exactly ``T`` apart, the update in progress shifts its last east
  phase into the window in cycle ``4 - E`` (at most cycle 2), before the next
  update's east phases are captured. The east input therefore needs a single
  register. A second bank, chosen by update parity, would be needed only if the
  capture moved to cycle ``4 - E`` or earlier.
- The top holds at most one request to each slice until its answer. A slice
  answers within ``4 * E + 8`` cycles while updates run, and a request made
  during the reload after a reset within ``4 * E + 8`` cycles after
  ``seq_ready`` rises.
- A write that the slice answers before the edge at which it samples
  ``seq_start`` is seen by that update and every later one. A write answered
  later may or may not be seen by the running update, field by field, and is
  seen by every later update.
- On a core reset a slice drops ``drv_valid`` and ``seq_ready``, clears its
  edge buffer and reloads words 0 to 7 and 121 to 127 from the calibration
  SRAM. ``drv_valid``, ``seq_ready`` and ``acc_rsp_valid`` are 0 from the
  second rising edge after the one at which the slice samples ``core_rst_n``
  low, and a request not answered by then gets no answer. ``seq_ready`` rises once all fifteen are loaded, at most 40 cycles
  after the slice's reset ends.
