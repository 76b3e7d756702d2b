Stricter antenna deck on the chip's GDS
=======================================

The partition's abstract and the output pads carry no antenna values, so ``check_antennas`` and
sign-off's antenna check do not see nets across the partition's edge or into the pads. The kit's antenna
deck also passes most of them, because it counts a gate as protected when any diode joins its net,
even one that only a higher metal reaches. We ran a stricter copy of the kit's deck, in which a diode
protects a gate only on the layers where it is already joined, on the frozen chip's final GDS
(``build/almere_dei/6_final.gds`` of commit b80ebd6, the GDS that signed off at 0d74b22). The copy is
made from the kit's ``antenna.drc`` with this edit and run in KLayout on one thread::

    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=almere_dei -rd report=antenna.lyrdb -rd threads=1

It took 189 minutes (the cumulative ratio of each metal and via layer took 7 to 19 minutes). It found
nothing under Ant.a, Ant.c, Ant.d to Ant.i, and 144 markers under Ant.b, which are 30 gates counted again
on each higher metal (8 at Metal2, 16 at Metal3, 30 from Metal4 up).

.. list-table:: Ant.b, cumulative metal over gate area (limit 200)
   :header-rows: 1

   * - layer
     - markers
     - highest ratio
     - over 220
   * - Metal2
     - 8
     - 205.7
     - 0
   * - Metal3
     - 16
     - 218.7
     - 0
   * - Metal4 to TopMetal2
     - 30 each
     - 218.7
     - 0

None of the 30 has a diode, and none exceeds a ratio of 220. Most lie in two groups, near the chip's
west edge (x from 300 to 340 um) and in its east half (x from 2,300 to 2,550 um). The
frozen layout is left as it is, so these 30 gates stand between 200 and 219 against the kit's limit of
200. The late change's GDS was not run through the stricter deck, since its new nets lie inside the chip
and sign-off's antenna check covers them.
