Integration notes
=================

These notes are for the team that places two ``dalyra_rpc`` instances in the
inspection processor, one per line-scan camera. Ports and registers are in the
interface note, and the plan is in the specification.

Clocks
------

* ``core_clk`` is the only clock pin. It enters at the middle of the north
  edge and is shared with the binarizer and the classifier, which are built to
  the same insertion delay of at most 5.5 ns from the top clock pin.
* ``axi_clk_phase`` must be high in exactly the core cycle that ends at each
  rising edge of the AXI master's ``axi_clk``, which is ``core_clk`` divided by
  two. It drives the enable of the AXI clock gate with no register in between.
  If it sticks high the slave runs at core speed, and if it sticks low the slave
  stops. Both are integration errors, and neither is detected inside.
* In scan shift ``scan_mode`` opens the AXI clock gate, so the AXI slave shifts
  on ``core_clk`` at 20 MHz.

Resets
------

* ``core_rst_n`` and ``axi_rst_n`` are asynchronous at the pins. Each is
  synchronized on its own clock, assertion and release alike, so a reset acts
  only while its clock runs. Hold a reset low for at least three cycles of its
  clock (six core cycles for ``axi_rst_n``).
* Each reset clears only its own domain. The interface note lists what each
  reset alone does.

Memories
--------

* The eight banks are ``sky130_sram_2kbyte_1rw1r_32x512_8``. The kit ships a
  typical Liberty view only, so every SRAM timing figure is an estimate. The
  flow and sign-off derate the macro by 10%.
* The macro's Liberty limits the slew on its address and mask pins to 0.04 ns,
  which no cell meets. The flow reads a run-time copy of the view without that
  limit. OpenSTA takes no maximum transition on a pin, so the SDC sets 0.5 ns on
  the whole design, the view's own default.

Partition port budgets
----------------------

Every port of ``dalyra_probe`` has a register on both sides of its edge, the
top's one in the strip beside the partition, so each port is a
register-to-register path across the edge. Each side gets 40% of the period,
and the remaining 20% covers the skew between the partition's tree and the
top's.

=================  ==========  ==========  =================================
port group         input       output      notes
=================  ==========  ==========  =================================
every signal port  -max 40%,   -max 40%,   from the mean clock arrival at the
in ``func``        -min 0      -min 0      partition's registers
                   (4.8 ns)    (4.8 ns)
every port in      -max 40%    -max 40%    20 ns of 50
``shift``          (20 ns)     (20 ns)
``scan_en``,       case        --          held at 0 in ``func`` and 1 in
``scan_mode``      analysis                ``shift``
=================  ==========  ==========  =================================

The driver of every input is ``sky130_fd_sc_hd__buf_4`` and the load of every
output 10 fF. With ``-min`` at 0 the partition repairs its own hold at its
ports. The views that the top reads are written from the partition's clock-tree
database, one corner a session, so that the fast view keeps the fast
clock-to-output.
