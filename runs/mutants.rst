Mutants at the top
==================

Sign-off's mutant check on the top after the timing changes of review rows C4
and C5 (``signoff run signoff/osorno_teq.toml --only mutants -j 3``) passed its
bars with four survivors. The bench gained checks for the one that a port can
show, and the run after that left three:

::

   PASS  mutants      2 of 2 items passed, 750 s

==========  ============================================  =======================================
survivor    mutant                                        outcome
==========  ============================================  =======================================
26          ``teq_coef_loader``: bit 2 of ``held_addr``   caught by workload after two new checks
            stuck at 0
4           ``teq_mbist``: the CLEAR state's constant in  survives, no port shows it
            the address mux inverted
8           ``teq_demapper``: reset of ``valid_pipe``     survives, no port shows it within the
            lost                                          minimum reset
103         ``teq_mbist``: ``element[1]`` inverted in     survives, no port shows it
            the MARCH mux input
==========  ============================================  =======================================

Survivor 26 changes a write that the loader holds while a frame's header
read takes the SRAM write's cycle. The bench now checks on every complete set
that ``coef_ready`` is low at the second edge after the eighth quarter and high
again by the fourth, and the workload run rewrites carrier 3 back to back while
frames stream, so that one set write meets a header read. The run fails with
its own message if no such meeting happens.

The other three are equivalent at the ports, as we read the RTL:

- Survivor 4 makes ``address`` load 0 in IDLE instead of CLEAR. Every run
  passes through IDLE first, so the march still starts at address 0, and no
  write or read is issued in IDLE or CLEAR.
- Survivor 8 takes the reset off the demapper's 10-stage valid pipe. The CORDIC
  valid that feeds it is reset from the lane's first reset edge, so 11 edges
  clear the pipe, and the shortest core reset allowed is 16 cycles.
- Survivor 103 lets ``element`` bit 1 toggle in IDLE and DRAIN. CLEAR sets
  ``element`` to 0 before MARCH, so the march order is unchanged, and outside
  MARCH the comparators see no read.

We did not prove these three equal with a formal tool. The lane's own mutant
draw (``signoff run signoff/teq_lane.toml --only mutants``) passed 27 of 30 and
20 of 20 in its last whole run.
