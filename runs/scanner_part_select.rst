Scanner: synthesis and simulation disagreed
===========================================

The mutant check first runs every bench run on the RTL as Yosys reads it. The
workload run failed there while it passed on the RTL in Verilator::

    with no mutant on, run test=workload of dalyra_rpc_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL: 1 errors in test workload, after:
    unexpected 00160a800100 (line 22, x 168, dir 0, value 1, width, frame 0)

Swapping one module at a time for its Yosys netlist put the fault in
``dalyra_scanner``. A testbench of the project's own ran the RTL and the netlist side by
side on random writer activity and stopped at the first difference::

    MISMATCH cycle 12281: re 83/83 ra 000000000000010080/000000000000000080

Bank 1 was read with the wrong row-slot bits. The scanner built its bank masks
and row bits in one ``always_comb`` with a part-select written at a computed
offset (``high_next[2*line_below[2:0] +: 2] = ...``), and the two tools read
that statement differently. The synthesized netlist would have read the wrong
row of the line below in some banks.

The block now writes each bank's bits with constant indices. The side-by-side
testbench then ran 400,000 cycles with no difference, and the bench passed on
the Yosys reading. The same side-by-side run on the other modules was not
done; they are covered by the mutant check's run on the Yosys reading of the
whole design.
