Runs
====

One row a run that decided something. Timing is at SS for setup and FF for hold, in the
functional mode with derates and uncertainty. Placement runs use the flow's placement
estimate with ideal clocks, the tree uses the placement estimate with propagated clocks, and
routed runs use extracted parasitics (global-route rows the global routes, with the flow's
own constraints). Overflow is global placement's final figure for placement rows and global
routing's for later rows. DRC counts the detailed router's markers. Area is the standard
cell area without macros, fill and taps. Each run has its record beside this file.

====================  ===========  ========  =======  ========  ========  =====  ==========
run                   stage        WNS ps    TNS ps   hold ps   overflow  DRC    area um2
====================  ===========  ========  =======  ========  ========  =====  ==========
mxq_slice-place-1     placement    +197.4    0.0      -6.4      0.19      n/a    5,133
mxq_slice-place-2     placement    +185.8    0.0      -5.8      0.19      n/a    5,151
mxq_slice-place-3     placement    +184.7    0.0      -5.9      0.19      n/a    5,151
mxq_slice-cts-1       clock tree   +167.0    0.0      +9.7      n/a       n/a    5,483
mxq_slice-route-1     global       +43.7     0.0      +9.4      0         2      5,491
                      route,
                      detailed
                      route
mxq_slice-eco-1       ECO,         n/a       n/a      n/a       n/a       n/a    n/a
                      stopped
mxq_slice-final-1     final, GDS,  +61.4     0.0      +2.4      0         2      5,491
                      views,
                      sign-off
mxq_slice-place-4     placement    +142.2    0.0      -6.2      0.19      n/a    5,178
mxq_slice-place-5     placement    +176.2    0.0      -6.3      0.20      n/a    5,150
mxq_slice-cts-2       clock tree   +120.1    0.0      +21.9     n/a       n/a    5,961
mxq_slice-cts-3       clock tree   +163.9    0.0      +19.7     n/a       n/a    5,809
mxq_slice-route-2     global       +50.0     0.0      +19.5     0         0      5,820
                      route,
                      detailed
                      route
mxq_slice-eco-2       ECO          n/a       n/a      n/a       n/a       0      5,820
mxq_slice-final-2     final, GDS,  +98.4     0.0      +12.8     0         0      5,820
                      views,
                      sign-off
mxq-place-1           global       n/a       n/a      n/a       n/a       n/a    n/a
                      placement,
                      stopped
mxq-place-2           global       n/a       n/a      n/a       n/a       n/a    n/a
                      placement,
                      stopped
mxq-place-3           placement    -187.5    -45,181  -13.1     0.10      n/a    7,337
mxq-place-4           global       n/a       n/a      n/a       n/a       n/a    n/a
                      placement,
                      failed
mxq-place-5           detailed     n/a       n/a      n/a       0.10      n/a    n/a
                      placement,
                      failed
mxq-place-6           detailed     n/a       n/a      n/a       0.10      n/a    n/a
                      placement
                      check,
                      failed
mxq-place-7           placement    n/a       n/a      n/a       0.10      n/a    n/a
                      check,
                      crashed
mxq-place-8           placement    -92.9     -466     -13.7     0.10      n/a    7,369
mxq-cts-1             clock tree   -368.4    n/a      n/a       n/a       n/a    n/a
                      repair,
                      stopped
mxq-place-9           placement    -100.4    -815     -13.6     0.10      n/a    7,331
mxq-cts-2             clock tree   -197.0    n/a      n/a       n/a       n/a    n/a
                      repair,
                      stopped
mxq-cts-3             clock tree   -79.8     -752     -141.9    n/a       n/a    n/a
                      hold
                      repair,
                      stopped
mxq-cts-4             clock tree   -81.0     -465     -31.0     n/a       n/a    n/a
                      hold
                      repair,
                      failed
mxq-cts-5             clock tree   -94.2     n/a      n/a       n/a       n/a    n/a
                      repair,
                      stopped
mxq-place-10          placement    -62.4     -567     -13.6     0.10      n/a    7,593
mxq-cts-6             clock tree   +20.3     0.0      -39.6     n/a       n/a    n/a
                      hold
                      repair,
                      stopped
mxq-cts-7             clock tree   +12.2     0.0      -39.7     n/a       n/a    8,695
mxq-route-1           scan hold,   +20.6     0.0      -12.5     1,353     n/a    n/a
                      global
                      route,
                      failed
mxq-route-2           global       n/a       n/a      n/a       141, 0    n/a    n/a
                      route of a
                      trial
                      placement,
                      twice
mxq-place-11          placement    -62.3     -566     -15.9     0.20      n/a    7,591
mxq-cts-8             clock tree   +11.3     0.0      -42.3     n/a       n/a    8,698
mxq_slice-final-3     rebuild,     +90.6     0.0      +15.8     0         0      5,847
                      GDS, views,
                      sign-off
mxq_slice-eco-3       ECO, slew,   +90.6     0.0      +15.8     n/a       n/a    5,847
                      sign-off,
                      failed
mxq-route-3           global       -124.0    -7,480   -76.2     0         n/a    n/a
                      route, held
mxq_slice-final-4     ECO, final,  +90.6     0.0      +15.8     0         0      5,847
                      views,
                      sign-off
mxq-route-4           global       +20.1     0.0      -10.3     0         n/a    n/a
                      route,
                      repair
mxq-route-5           detailed     n/a       n/a      n/a       n/a       246    n/a
                      route,
                      failed
mxq-place-12          placement    -62.3     -566     -15.9     0.20      n/a    7,592
mxq-cts-9             clock tree   +21.4     0.0      -10.3     n/a       n/a    9,092
mxq-route-6           global       +20.2     0.0      -7.2      0         n/a    n/a
                      route,
                      repair
mxq-route-7           detailed     n/a       n/a      n/a       n/a       0      n/a
                      route,
                      failed
mxq-route-8           detailed     -58.2     -802     -12.9     n/a       0      n/a
                      route
mxq-final-1           ECO, final,  -57.9     -785     -3.7      n/a       8      9,229
                      GDS
mxq-signoff-1         sign-off,    -57.9     -797     +0.1      n/a       40     9,237
                      failed
mxq_slice-final-5     flow, ECO,   +95.9     0.0      +13.5     0.19      0      5,855
                      final,
                      sign-off
mxq-place-13          placement    -75.5     -593     -14.0     0.19      n/a    7,630
mxq-cts-10            clock tree   +20.0     n/a      -31.3     n/a       n/a    n/a
                      (trial)
mxq-place-14          placement    -62.3     -479     -13.2     n/a       n/a    7,632
mxq-cts-11            clock tree   +19.0     0.0      -18.4     n/a       n/a    9,166
mxq-route-9           global       n/a       n/a      n/a       86        n/a    n/a
                      route,
                      stopped
mxq-route-10          placement,   +14.6     n/a      -16.3     9,545     n/a    n/a
                      tree,
                      global
                      route,
                      stopped
kit-trial-2           kit trial,   +69.8     0.0      +14.6     n/a       n/a    n/a
                      slice
mxq_slice-kit-eco-1   kit ECO,     +70.1     0.0      +14.5     n/a       0      n/a
                      sign-off
mxq-route-11          global       n/a       n/a      n/a       0         n/a    n/a
                      route trial
mxq-cts-12            clock tree   +21.4     0.0      -16.1     n/a       n/a    9,227
mxq-route-12          global       +19.2     0.0      -2.9      0         n/a    n/a
                      route
mxq-route-13          detailed     -68.8     -2268    -14.0     n/a       0      9,495
                      route, ECO
mxq-final-2           ECO (two     -55.5     -1322    -13.3     0         2      10,642
                      rounds),
                      final
mxq-route-14          global       -62.5     -3519    -6.9      0         0      9,501
                      and
                      detailed
                      route
mxq-final-3           ECO (two     -133.6    -2125    -60.2     0         6      10,620
                      rounds),
                      final;
                      two trunk
                      nets
                      broken
mxq-final-4           ECO (two     -53.2     -436     +8.1      0         12     10,618
                      rounds,
                      trunk
                      wires put
                      back),
                      final
mxq-final-5           second       -61.6     -513     +8.2      0         0      10,618
                      ECO round
                      again,
                      trunk held
                      as obstruc-
                      tions;
                      final
mxq-kit-eco-1         kit-update   -66.0     -518     +5.7      n/a       6      10,744
                      ECO on
                      mxq-final-4
                      (a trial)
mxq-final-6           third ECO    +1.6      0.0      +7.8      0         0      10,618
                      round
                      (threshold
                      voltage,
                      grid
                      straps);
                      final
mxq-kit-eco-2         kit-update   -11.5     -21      +6.1      n/a       0      10,733
                      ECO on
                      mxq-final-6
                      with its
                      threshold
                      voltage
                      step
mxq-place-16          placement    -53.1     -477     -13.8     n/a       n/a    7,705
mxq-route-15          clock tree,  -70.2     -3051    -6.4      0         0      9,553
                      global
                      and
                      detailed
                      route
mxq-final-7           first ECO    -31.2     -378     -5.5      n/a       16     10,408
                      round
mxq-final-7           final        +8.7      0        +6.9      n/a       0      10,680
                      (third
                      round of
                      0cce2dc)
mxq_slice-kit-eco-2   kit ECO,     +70.1     0.0      +13.3     n/a       0      n/a
                      sign-off
mxq-kit-eco-3         kit-update   -4.2      -4       +8.1      n/a       0      10,799
                      ECO on
                      mxq-final-7
mxq-final-8           final        +6.5      0        +8.4      n/a       0      10,765
                      (third
                      round of
                      629f9cd,
                      slew
                      tables)
mxq_slice-kit-eco-3   kit ECO,     +70.1     0.0      +13.3     n/a       0      n/a
                      sign-off
mxq-kit-eco-4         kit-update   +4.3      0        +6.5      n/a       3      10,932
                      ECO on
                      mxq-final-8
mxq_slice-kit-eco-4   kit ECO,     +70.1     0.0      +13.3     n/a       0      n/a
                      sign-off
mxq-kit-eco-5         kit-update   +4.3      0        +6.5      n/a       0      10,932
                      ECO on
                      mxq-final-8
mxq-kit-eco-6         kit-update   +15.0     0        +6.5      n/a       0      10,932
                      ECO on
                      mxq-final-8,
                      launch
                      register
====================  ===========  ========  =======  ========  ========  =====  ==========
