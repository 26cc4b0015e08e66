==================================================
014: the released layout timed at 7.5 ns (133 MHz)
==================================================

Before changing anything for the 133 MHz grade we timed the layout of
release 1.0.1 (``fill.def`` of runs 010, 011 and 013) with the core clock at
7.5 ns. This is the sign-off command's slack check on the grade's own
configuration, at commit ``6ea81d5``::

  signoff run signoff/fusion_blender_133.toml --only slack --out build/signoff/g133_released

  fail setup/func/slow_1p08V_125C: -0.18604 ns (at least 0), u_warp_front.u_line_cache.u_cache_bank_1.u_macro/B_DOUT[18]
       to u_warp_front.u_bilinear_interp.s3_word[44]$_DFF_P_/D; 185 of 15360 endpoints miss, by 23.16 ns in all

Every other item passed: setup at typical (+1.757 ns) and fast (+2.207 ns),
hold at slow, typical and fast (+0.178, +0.112 and +0.060 ns, the same as
at 120 MHz), recovery, removal, pulse width and the whole shift mode. The
120 MHz configuration, split into the locked limits, a shared part and one
file a grade in the same commit, still passes all 42 slack items on the same
layout.

Slack by endpoint
=================

``make slack-classes`` with ``SLACK_SPEF`` set to sign-off's slow
parasitics of that run reads the same layout at 7.5 ns and sorts every
endpoint's worst path by where it starts and ends. It finds the same worst
path and the same 185 failing endpoints (-0.186 ns, -23.14 ns in all)::

        slack (ns)  endpoints
      -0.2 to -0.1        154
       -0.1 to 0.0         31
        0.0 to 0.1         38
        0.1 to 0.2        245
        0.2 to 0.3          9
        0.3 to 0.4         16
        0.4 to 0.5         36
        0.5 to 0.6         36
        0.6 to 0.7         50
        0.7 to 0.8         80
        0.8 to 0.9         83
        0.9 to 1.0         92
      1.0 and over      16092

======================  ==========================  ==================  ========
class                   source                      worst (ns)          failing
======================  ==========================  ==================  ========
SRAM read               line-cache bank 1           -0.186              28
SRAM read               line-cache bank 3           -0.179              28
SRAM read               weight memory               -0.170              64
SRAM read               statistics memory           -0.144              9
SRAM read               line-cache bank 2           -0.138              28
SRAM read               line-cache bank 0           -0.134              28
SRAM read               pixel-delay RAMs 0 to 3     +0.100 to +0.151    0
register to register    ``bilinear_interp``         +0.015              0
register to register    ``guided_filter``           +0.043              0
register to register    ``warp_divide``             +0.073              0
register to register    ``blend``                   +0.171              0
other port budget       ``rst_n``                   +0.845              0
fetch port budget       ``fetch_req_ready``         +0.986              0
SRAM input setup        statistics memory           +1.843              0
======================  ==========================  ==================  ========

Only SRAM reads fail. Every read of six of the ten macros misses, and the
four pixel-delay RAMs pass by 0.10 to 0.15 ns. The fetch port keeps nearly
1 ns inside its 3.3 ns, and the SRAM inputs have at least 1.8 ns.

Cause
=====

The worst path, with its clock arrivals at the slow corner::

  2.057  u_cache_bank_1.u_macro/B_CLK           clkbuf_leaf_158 (sg13g2_buf_2), 8 levels below the root
  6.930  B_DOUT[18]                              7.4 fF, the capture flop beside the macro
  0.000  s3_word[44]/D                           wire 0.3 ps
  1.815  s3_word[44]/CLK                         through the window clock gate and its own tree
  0.327  setup of sg13g2_sdfrbpq_1
  0.250  uncertainty, less 0.063 of reconvergence credit

The capture register already sits at the macro's pins, and the read itself
(6.93 ns with the 5% late derate) is the kit's. What is left is the clock:
the macro's clock pin arrives 0.24 ns after the capture register's. With no
skew the path would pass by 0.056 ns, and 7.5 ns needs the macro's clock
ahead of the register's. The other five failing macros show the same
pattern (macro clock pins at 1.99 to 2.14 ns, capture registers at 1.82
to 1.90 ns), and the scan flops' setup of 0.33 to 0.35 ns is the same on
every capture register.

So the first fix is to clock the ten SRAMs earlier than their capture
registers, within the 0.6 ns skew cap. Their input paths can give up that
time, because the SRAM inputs have at least 1.8 ns of setup slack, and an
earlier macro clock makes hold at those inputs easier. The register paths
within 0.1 ns of failing (``bilinear_interp``, ``guided_filter`` and
``warp_divide``) are left to the flow's repair, which now works to 7.5 ns.
