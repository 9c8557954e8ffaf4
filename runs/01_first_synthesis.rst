=====================================
Run 01 First Synthesis and LAGS
=====================================

1 Purpose
=========

The first synthesis of the complete RTL at the planned ``LAGS`` of 32 counts
the cells of each unit, so that ``LAGS`` can be set to bring the design
nearest the planned 38,000 cells within its range of 29 to 48.

2 Runs
======

Two mappings were run on the same RTL (commit 5462b27) with ``flow/synth.tcl``
and the ss 1.60 V 100 C Liberty. The first mapped carries as Han-Carlson
trees and ran ABC with its default script and a delay target of 9 ns. The
second mapped carries as Sklansky trees and ran ABC's delay mapping with
sizing (``dch``, ``map -D 7000``, ``upsize``, ``dnsize``), which the unit
timing estimates favoured: the derotator went from -5.16 ns to +2.00 ns of
pre-placement slack and the correlator bank from -4.50 ns to +1.19 ns. The
flow keeps the second. Areas are standard cells only, without the eight
macros.

The cells of each unit are given below.

=================  ==============  ==============  ==========  =============
Unit               Cells, default  Cells, delay    Area um2    Plan estimate
=================  ==============  ==============  ==========  =============
``corr_bank``      16,958          21,697          149,000     15,000
``trellis``        17,961          25,530          146,000     7,500
``fb_detector``    6,933           9,454           61,200      4,000
``derotator``      5,269           7,346           41,900      2,500
``sequencer``      4,408           4,982           43,600      2,000
``capture``        1,041           1,091           13,700      2,500
``axi_slave``      766             800             8,510       2,000
``timebase``       558             695             5,100       1,500
port units         965             1,038           9,850       1,000
top level          23              28              290         -
total              54,882          72,661          478,600     38,000
=================  ==============  ==============  ==========  =============

The delay mapping adds about 10,500 ``inv_1`` cells, so its count rises by a
third while the area rises by 1.5%. The design holds 7,223 flip-flops and
370 clock gates.

3 Decision
==========

Three lags of the correlator bank cost about 1,430 cells of the delay-mapped
count, so ``LAGS`` cannot bring the design near 38,000: the trellis, FB
detector and derotator came out at two to three times their estimates.
``LAGS`` is therefore set to 29, the bottom of the range and the smallest
count that keeps the search within 14,000 cycles (87 passes of 159 cycles,
13,833 cycles). No function was cut to approach 38,000. The count stays
within the specification's ceiling of 76,000 cells.

The synthesis at ``LAGS`` = 29 (commit 52a92d2, delay mapping) is given
below.

=================  ==========  ==========
Unit               Cells       Area um2
=================  ==========  ==========
``corr_bank``      20,269      140,000
``trellis``        25,641      146,000
``fb_detector``    9,454       61,200
``derotator``      7,346       41,900
``sequencer``      5,014       43,800
other units        3,652       37,500
total              71,376      470,000
=================  ==========  ==========

The units that exceed their estimates are listed as open in the README
together with their figures.
