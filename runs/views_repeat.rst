Views that repeat
=================

Release 1.0 kept the timing models exactly as ``write_timing_model`` wrote
them. A clean-checkout ``make signoff`` of 75eff1b, whose flow inputs equal
those of release 1.0, then failed sign-off's ``rebuilt`` check on the slow
model alone:

.. code-block:: text

   FAIL  rebuilt      3 of 4 items passed, 1 s
           fail views/danube_duc_slow.lib: 4 entries differ from build/views/danube_duc_slow.lib:
           danube_duc/rst_n/timing/related_pin (aclk against clk), ...

The layout and every figure of that run equalled release 1.0.

Cause
-----

``rst_n`` is the only pin with arcs to both clocks (its release is bounded
against ``clk`` and ``aclk``). ``write_timing_model`` wrote its two
``setup_rising`` groups in one order in some runs and in the other order in
others, from the same routed database and the same script. The command has
no option that sets the order (``write_timing_model [-scene scene]
[-library_name lib_name] [-cell_name cell_name] filename``), and the tool's
source was not read to find where the order comes from.

The release database of run R2 (``eco/6_final.odb``) gave both orders here.
R2's own slow model lists ``aclk`` first. Three later builds of the slow
model from that database, in separate sessions, listed ``clk`` first. Two
builds by ``make views`` (below) gave the two orders in both the slow and
the fast model:

.. code-block:: text

   $ diff second/views_raw/danube_duc_fast.lib build/views_raw/danube_duc_fast.lib
   676c676
   <         related_pin : "clk";
   ---
   >         related_pin : "aclk";
   679c679
   <           values("-172.63574");
   ---
   >           values("-176.32671");

Fix
---

``flow/views.tcl`` now writes the tool's models into ``build/views_raw``,
and ``scripts/liberty_views.py`` writes the hand-off models from them. It
sorts each pin's timing groups by related pin, timing type and then the
group's own text, and changes nothing else in the setup model but the
library comment, which names the generator. The same script writes the
early models for hold (runs/views_check.rst). It reads every line of the
tool's output and stops with exit code 2 on a line it does not know, a
group that is not closed, or a measurement file that is cut short, is of the
other corner, lacks a load, gives a figure twice or names a pin without a
clock-to-output arc.

The SPEF writer puts the time of the run into the ``*DATE`` field of its
header, so two builds of the SPEF differed in that line. ``make views``
leaves the field empty and stops if it finds no such line.

Two builds from one database
----------------------------

``make views`` was run twice on commit 2691c60 from the R2 database, once
into ``build/views`` and once with ``VIEWS_DIR`` and ``VIEWS_RAW`` pointing
at a second folder. Every view came out the same, byte for byte, while both
raw models differed in the order above:

.. list-table::
   :header-rows: 1

   * - View
     - MD5 of both builds
   * - ``danube_duc_slow.lib``
     - f38945e9291e72717eb22ff927948b4d
   * - ``danube_duc_slow_early.lib``
     - 336d85651f38e2bb070d6efcf2113370
   * - ``danube_duc_fast.lib``
     - d98c05a1ff5723c269f23906d129607a
   * - ``danube_duc_fast_early.lib``
     - 0632dde6b36037ccc07c617b1348c032
   * - ``danube_duc.lef``
     - 334d7dab47b2a283256a39e5ba2d2499
   * - ``danube_duc.v``
     - 8835510037d4ee66e74d31c3eebe2c01
   * - ``danube_duc.gds``
     - 248061f19b13cccb695808310c4ba7d5
   * - ``danube_duc_slow.spef``, ``danube_duc_fast.spef``
     - cc2ef60c06f0b3623da1ce6f9d9246d6
   * - ``danube_duc_pin_order.txt``
     - 3dae2cfc3a5ecd1d035b2338665d7790

The generator was also run on R2's own raw slow model with the early
figures of a later build, and wrote the same two slow models byte for byte.
Sign-off's ``rebuilt`` check on the first build passed 6 of 6 items (LEF,
four Liberty files, pin order).

Generator tests
---------------

``scripts/test_liberty_views.py`` runs the generator on the small model in
``tests/liberty_views`` and is part of ``make ci``. It checks the order of
``rst_n``'s arcs, that both orders give the same files, the early figures
and their lowering at the midway and SDC loads, and eleven bad inputs, each
of which must stop the generator with exit code 2. All 21 items pass. The
tests fail when the generator is broken: with the sort taken out, two items
failed,

.. code-block:: text

   FAIL  rst_n arcs in a fixed order, aclk before clk
   FAIL  arcs in the other order give the same files, byte for byte
   2 failed

and with the lowering taken out, the two items on the early figures failed.

Not checked
-----------

* The views were built twice on one machine at eight threads. A build at
  another thread count gives another layout and is not expected to match.
* The GDS is a copy of the ECO stage's GDS and repeats with it. The flow
  itself was not built twice for this record, and the release run of
  runs/release.rst is the check that the whole of ``make signoff`` repeats.
