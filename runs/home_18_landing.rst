Top 18: bank responses landing in registers (placement)
=======================================================

Run top 17's worst functional paths after the tree started at a bank's
response pins. ``u_bank0/rsp_valid`` leaves the bank at 760 ps (the bank's own
clock-to-output, about 450 ps after its clock pin), crosses about 280 ps of
wire buffers into the north band, and then a fanout tree of about 330 ps
(fanouts 10, 5, 14 and 13) into the clock-gate enables of the response
entries (-437.8 ps), ``wake_q`` (-211.5 ps), the arrival queues (-176.6 ps)
and the holder-abort merge (-155.0 ps). The far banks' ``rst_n`` missed by
-157 ps.

The RTL of commit c9c556a lands each bank's ``rsp_valid`` in a plain register,
loads the response word on every edge while the bank owes a response, and
gives each bank a reset register of its own (specification, Pipeline and
latency and Transaction table). Synthesis gives 34,556 cells (33,141 before;
473 more flops).

Run top 18 places that RTL with the scripts of commit b28eace, the bank views
of run bank 8 and the floorplan of runs top 15 and 17 (``make place-home`` in
a separate build folder). Timing at SS with ideal clocks and the placement's
wire estimate, ``scan_en`` and ``test_mode`` held at 0, with the same script
on both placements:

.. list-table::
   :header-rows: 1

   * - run
     - all paths WNS / TNS (ps)
     - without the scan ports, WNS / TNS (ps)
     - worst functional endpoint
   * - top 17 (RTL of 545cb63)
     - -351.6 / -4,336.6
     - -214.5 / -445.3
     - a response entry's clock-gate enable, from ``u_bank0/rsp_valid``
   * - top 18 (RTL of c9c556a)
     - -384.8 / -3,451.8
     - -104.0 / -192.4
     - ``array_rdata_q[17]``, from ``u_reg_core.array_addr_q[13]``

"Without the scan ports" adds false paths from ``scan_in`` and to ``scan_out``
in the analysis session only; the constraints have none. In run top 18 every
functional endpoint but the two ``array_rdata_q`` bits meets (next worst
``abort_slots[2]`` at +0.5 ps). The two misses are the register port's array
read: the bank select bits of ``array_addr_q`` drive a 64-bit eight-way select
of the banks' ``array_rdata`` spread over the die, 1,147 ps from the select
register to ``array_rdata_q``. The scan-port paths (-384.8 ps into
``u_bank3/scan_in[1]``) are unchanged in kind.

Run top 19 (``make grt-home`` at commit c8899cf) builds this RTL with slew and
hold repair on the global routes.
