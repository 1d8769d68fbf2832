=====================
Trial of the spares
=====================

The trial is a made-up change of the register block, taken through the metal-only ECO stage onto a
routed database to show that its spare cells are reachable and routable. It is never released or signed
off, and rtl/ never holds it. The change adds one register and changes the read data of one STATUS bit:

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - name
     - meaning
   * - STATUS (0x018)
     - 7
     - UPDATE_FAILED
     - set by every failed or refused update, cleared only by core_rst_n

The RTL change is ``trial.patch``. The written patch ``trial_patch.v`` takes its inputs from register
pins alone and drives the D pins of ``u_regs/xfer_rdata[7]`` and of the new flop (``trial_patch.tsv``),
so the same files apply to any layout of the same RTL. Synthesis maps it onto eight spare gates, and the
flag takes a spare flop. The core reset is read as a ``tree`` line of the map, because the reset
register's own net has no setup slack for the patch's wire, and the layout stage takes a copy of it with
slack in the reset tree. The old read data is read ``before`` the hold-buffer chain of its register, so
that the patch's gates stand in for the chain's delay.

The trial runs on the head's routed database, ``build/pimd/final/pimd.odb``, into ``build/pimd_trial``
and ends with the report ``build/pimd_trial/report.rpt``::

   make eco_trial ECO_THREADS=4

The report fails where a taken spare is missing or still on its tie net, a changed net has no wiring,
the routing or final checks find a marker, a patch register has negative slack, or a clock's worst
slack turns negative. A database built from other RTL needs the revision of that RTL as ECO_BASE, for
example release 1.2::

   make eco_trial ECO_START=/path/to/release_1.2/final/pimd.odb ECO_BASE=5188db5
