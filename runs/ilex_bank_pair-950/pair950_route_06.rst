=====================================================================
pair950_route_06: the partition's repair keeps its port buffers
=====================================================================

pair950_route_05 failed sign-off's electrical check on one port: repair,
aiming 20 ps past zero, had removed the input buffer of ``fill_set[0]``.
The grade's partition flow now sets ``SKIP_BUFFER_REMOVAL = 1`` at
placement and after the clock tree (commit 029800a), so every buffer that
the flow places at a port stays.

::

  FINAL slow  setup +12.8 ps  tns 0.0 ps  hold +20.9 ps
  FINAL fast  setup +63.8 ps  tns 0.0 ps  hold +14.0 ps
  PASS  electrical   13 of 13 items passed, 235 s
  PASS  slack        36 of 36 items passed, 236 s

==============================  ================  ================
Figure                          pair950_route_05  pair950_route_06
==============================  ================  ================
Setup SS / FF (ps)              +15.8 / +67.9     +12.8 / +63.8
Hold SS / FF (ps)               +23.8 / +13.6     +20.9 / +14.0
SLVT share                      6.0%              6.6%
Electrical check                12 of 13          13 of 13
==============================  ================  ================

The checks were run with ``--only electrical,slack`` on this layout built
in a folder of its own; the whole run is that of ``make signoff
GRADE=950``.

Sign-off
========

``make signoff GRADE=950`` from a clean checkout at dc6b9db built the same
layout (the final DEF is the same file) and ran the whole sign-off with
``--record``:

::

  figures: ... power_mw=41.503 period_ns=1.053 setup_slack_ns=0.012379 hold_slack_ns=0.013067 ...
  SIGNOFF PASS ilex_bank_pair-950: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  ==========================
Figure                          pair950_route_06
==============================  ==========================
Setup SS / TT / FF (ps)         +12.4 / +49.3 / +63.3
Hold SS / TT / FF (ps)          +18.6 / +20.1 / +13.1
IR drop VDD / VSS               0.63% / 0.69% (limit 1%)
Power, workload at TT           41.5 mW
Port registers from the mean    22.1 ps (limit 52.7 ps)
Mutants                         28 of 30, 19 of 20
Coverage, lines / branches      100% / 98.1%
Hold buffers (by class)         1,894: input ports 161,
                                scan shift 316, memory pins
                                159, register to register
                                1,034, output ports 224
==============================  ==========================

``lock`` is not applicable in the sign-off run, since the run is made in a
clone without the locked files beside it; ``signoff lock`` passes in the
project's checkout.

Release run
===========

The first release run of this layout (``make release GRADE=950``) ended in
an error of its own making: a DRC window's layout session was stopped by a
signal sent to the machine's layout sessions while a window DRC of the top
was cancelled, and the check could not finish:

::

  ERROR drc          2 of 3 items passed, 700 s
          error run: klayout exited with 1: ERROR: SignalException: SIGTERM in Executable::execute

``make release GRADE=950`` was then run again whole, with nothing else
changed:

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ilex_bank_pair-950: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
