Mutants
=======

``signoff run --only mutants`` on commit 25ba9f5 (bench with the protocol
model cases) caught 27 of 30 mutants over all modules and 19 of 20 in control
logic, above the bars of 85% and 70%. An earlier run on commit 82cfb62 also
left ``axi_rresp`` stuck at zero between responses. The interface now states
that the response fields hold until the next response, and the bench checks
it, so that mutant is caught. The notes of the 25ba9f5 run were not kept,
and only two of its three survivors over all modules are known. The lines
below are those of the clean-checkout sign-off (runs/signoff_clean.rst,
run 3), which caught 28 of 30 and 19 of 20.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 201 s
     note: survivor 21 (all): rtl/duc_bank_scheduler.sv:105: bit 0 of the value after 'if (bank_match[slot][bank]) begin' stuck at 1, in the logic of u_scheduler.new_second_slot
     note: survivor 22 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_buffer_control.done_cycles
     note: survivor 103 (control): rtl/duc_intake.sv:382: u_intake.issue inverted as the condition of 'if (issue) begin', in the logic of u_intake.issued_end

The three survivors were read against the RTL. None of them changes a
value or an order that the specification fixes at the ports:

* Survivor 21 changes the second slot of a bank while the loop over the
  slots is still running. A later iteration overwrites it whenever the bank
  has a second bin, and when it has none the field is not used.
* Survivor 22 shortens the wait after the 512th request from four cycles to
  three. The bank pipeline model shows that two are enough, so the release
  is only a cycle earlier.
* Survivor 103 lets ``issued_end`` follow the judged beat between issues. It
  differs only when the next block's first beat is judged while the ending
  beat's groups are still being issued, and then the start beat ends the
  block a few cycles later with the same result.

These stay as listed weaknesses. Each changes the timing by a cycle or
changes a field that is not used, and the specification does not fix the
swap to the cycle, so the testbench does not fail on them.

