Geometry 01: position error towards the rim of the 6 deg region
===============================================================

The documents of releases 1.4 and 2.2 stated the geometry run's 150 m as
a bound for every ray within 6 deg of nadir. The geometry run holds only
its own rays to 150 m, and it draws few of them near the rim. This record
measures the error of other rays in that region, on the specified
arithmetic (the model package) against the testbench's double-precision
geometry, with ``tb/probe/geometry_rim_tb.sv`` and ``make -j8
geometry-rim-probe`` (``tb/probe/probe.mk``) of commit 08d6350, run again
at 2273e2b with the same output. The probe
has no pass or fail of its own, and CI does not run it. Each sweep runs
on one thread; with eight side by side the fourteen took 3 min 12 s.

Distances are the testbench's: the chord between the two points on the
ellipsoid raised by the event's height. The double-precision ray is built,
as in the geometry run, from the sample and alignment words taken as
reals, composed, interpolated and normalized, and the exact line of sight
and intersection of ``tb/kgeo_tb_pkg.sv``.

One event given in full
-----------------------

Alignment c0001e48, 00142043, 002dde5d, 0024f9c8; ``CENTER_COL`` 7ee3,
``CENTER_ROW`` 80a7, ``PIXEL_SCALE`` 3a3802, ``DISTORTION`` 0263a2;
``SAT_X``, ``SAT_Y``, ``SAT_Z`` 018b3c, 5067fd, 0003c9 (88.9 deg E);
``HEIGHT_SCALE`` 5; knots 0x59e, 0x59f, 0x5be, 0x5bf = 006a00a7, ff8bff57,
ff590040, 00aeff9a; height 0xb3e = 123; samples 1cf76c00 d29af1d9 d2fa593e
fe3bfc79 0248716b and 1cf77000 d29afa22 d2fa4ec7 fe3bf8c8 024844e4; event
tag 1cf76ed1, row 413, column 962.

.. code-block:: text

   given case: lat fb35f3 lon 256c75 (-6.734898 52.627022 deg) status 0000
   given case: double precision -6.735184 52.625468 deg
   given case: 174.9 m from double precision, 5.89 deg from nadir

The RTL was not simulated on this event. It equals the model bit for bit
on every event of the locked testbench's runs, and this record relies on
that.

Sweeps
------

Each scene sets the satellite anywhere on the geostationary orbit
(longitude uniform, ``SAT_Z`` within +-1000), the alignment within 0.02 rad
of unit, ``CENTER_COL`` and ``CENTER_ROW`` within +-512 of 0x8000,
``PIXEL_SCALE`` from 3,700,000 to 3,860,000, ``DISTORTION`` within
+-400,000, every knot's residuals within +-200, every height cell from 0
to 255 with ``HEIGHT_SCALE`` 10, and two samples of a nadir attitude turned
by any angle about the boresight and tilted by up to 0.05 rad, with the
testbench's 0.0005 rad jitter between them. Each scene then takes 1,000
events at random rows, columns and interpolation weights. Seeds 11 to 16
ran 20,000 scenes and kept rays from 4.5 deg, seeds 31 to 34 40,000 scenes
and every ray, seeds 41 to 44 40,000 scenes and rays from 5.5 deg.

.. code-block:: text

   14 logs
   nadir angle, deg    rays        largest, m
    0.0 to  0.5            757365    110.5
    0.5 to  1.0           2268806    115.6
    1.0 to  1.5           3778586    115.4
    1.5 to  2.0           5294859    121.6
    2.0 to  2.5           6811203    124.1
    2.5 to  3.0           8336098    135.4
    3.0 to  3.5           9858792    141.0
    3.5 to  4.0          11373160    151.5
    4.0 to  4.5          12730021    167.8
    4.5 to  5.0          24143330    180.5
    5.0 to  5.5          25266600    192.9
    5.5 to  6.0          39965449    214.7
   largest: build/probe/geometry_rim/sweep_32.log: worst 214.7 m at 5.911 deg,
     event 07267ab9b1b63000, longitude -123.512 SAT d39943 bcf261 000215
     ALIGN 3fffd77d 0019c47e ffbd152e fff964e6 CENTER 7f88 7e45 SCALE 39d102 DIST 028f97

Two earlier sweeps, run by hand before the make target (the first with an
earlier state of the probe that had only these defaults and the same
arithmetic), show where the large errors come from:

* With the boresight's turn fixed (camera x east) and a tilt of at most
  0.004 rad (the probe's defaults), eight seeds of 20,000 scenes gave at
  most 173.2 m from 5.5 to 6 deg over 17.6 million rays, and 82 m within
  0.5 deg. The attitude's rounding to Q1.22 depends on the quaternion's
  components, and a turn about the boresight changes them.
* With longitudes from 170 to 190 deg, two seeds gave at most 183.1 m from
  5.5 to 6 deg over 3.6 million rays, no more than elsewhere on the orbit.

Figures of the sweeps are the largest that they found, not bounds.

What changed
------------

The README, the release notes, the specification (Error budget), the
verification notes and design review row 21 now call the 150 m bound the
geometry run's, on its own rays, and give the sweep's figures for the rest
of the region. The arithmetic and the testbench are unchanged.
