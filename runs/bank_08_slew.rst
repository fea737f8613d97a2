Bank 8: slew repaired inside the limit, SIGNOFF PASS
====================================================

Run bank 7 left the bank's only open sign-off item in ``electrical``: 6 pins at
SS up to 1 ps and 35 pins at FF up to 13 ps over the 0.32 ns slew limit, on
long nets behind placement buffers (record "Bank 7: clean route and
sign-off"). The flow's ``repair_design`` had mended those nets to the limit
itself on estimated wires, and the routed wires came out longer. The Vt-swap
ECO changes no size, so it could not mend them.

Change
------

``SLEW_MARGIN = 15`` (``flow/htm_bank/place.mk``): ``repair_design`` at
placement and at global route aims at 85% of the limit. Nothing else changed;
the RTL, floorplan and ECO are those of run bank 7, and the run rebuilt the
bank from placement (``make abstract-bank``, 8 threads).

Results
-------

Placement repair found 1 slew miss (2 buffers); global route repair found 14
(25 buffers), against 8 (15 buffers) in run bank 7. Global route repair left
setup at -11.6 ps (an output port budget, ``scan_out[1]``), against -26.7 ps
in run bank 7, and added 261 hold buffers (371).

``signoff run signoff/htm_bank.toml`` (the lock compared):
**SIGNOFF PASS htm_bank**, 28 checks passed; frozen, antenna, rebuilt,
levels, goals and faults had nothing to judge. Figures from its report:

.. list-table::
   :header-rows: 1

   * - item
     - run bank 7
     - run bank 8
   * - setup, func, SS
     - +10.2 ps
     - +10.7 ps (``_33469_/QN`` to ``u_sweep.occupied[133]``)
   * - hold, func, FF
     - +8.2 ps
     - +9.6 ps (``in_credit`` to ``u_engine.array_pending``, a scan input)
   * - setup, shift, SS
     - +2,934 ps
     - +2,933 ps
   * - worst slew, SS / FF
     - 6 / 35 pins over 0.32 ns
     - 0 pins over; worst 0.285 ns / 0.289 ns (``_30257_/B2``)
   * - worst capacitance
     - within limits
     - 16.2 fF against 23.0 fF (FF)
   * - IR drop, VSS / VDD
     - 0.34% worst rail
     - 0.30% / 0.27% (2.1 mV), against 0.4%
   * - power, workload, TT
     - 37.30 mW
     - 37.30 mW (33.41 mW in the SRAMs)
   * - logic cells (buffers and ties aside)
     - 17,817
     - 17,817

The pending row ``htm_bank:electrical`` is removed, since sign-off fails a
pending row under which nothing fails. The top's timing views and abstract
are those of this run; the abstract's blockage starts 0.144 um higher than
run bank 7's, so the top's floorplan reran.
