.. ===========================================================================
.. README.rst  Sources of release 1.3 kept for the ECO start
.. ===========================================================================

Release 1.3 sources
===================

Release 1.4 changes the layouts of release 1.3 by metal only, so those
layouts are rebuilt from the netlist of release 1.3. That netlist is
synthesized from the RTL of release 1.3, which differs from this commit's
RTL in one file: ``config_link.sv`` here is ``rtl/config_link.sv`` of
commit c4d39a0, byte for byte. ``make synth-1.3`` builds
``build/syn_1_3/portofino.v`` from it and the other files of
``design.json``, with the same synthesis script and settings. The netlist
was seen to be byte-identical to that of run release-6
(SHA-256 4524500d...d726), and the final DEFs built from it to those of
run release-6 (e20b6da9... base, 07673cdd... reduced).
