Runs
====

Each run that decided something has a record beside this table. Slack is at the SS corner
with 5% derates and ideal clocks unless the record says otherwise; from run 004 on, clocks are
propagated and hold covers SS and FF. DRC counts the routed layout's markers (router markers
before sign-off, the kit's deck at sign-off).

===== ============================= =========== ======== ======== ======= ========== ======= ===============
Run   Level and stage               Commit      WNS (ps) TNS (ps) Hold    Overflow   DRC     Area (um2)
===== ============================= =========== ======== ======== ======= ========== ======= ===============
001   tile, placement, DEPTH 8      d71861b     +39.6    0        n/a     n/a        n/a     3,329 cells
001   tile, placement, DEPTH 12     86bdfe6     +63.3    0        n/a     n/a        n/a     4,085 cells
002   top, placement, func          f105425     +3.7     0        +30.4   n/a        n/a     3,459 cells
002   top, placement, shift         f105425     +595.6   0        -1.2    n/a        n/a     3,459 cells
002   top, placement, func          2f3ed22     +55.9    0        +30.4   n/a        n/a     3,456 cells
002   top, placement, shift         2f3ed22     +575.9   0        -0.7    n/a        n/a     3,456 cells
003   tile, clock tree              92995c2     +23.3    0        -55.6   n/a        n/a     4,440 cells
003   tile, clock tree, FF hold     92995c2     n/a      n/a      -30.8   n/a        n/a     4,440 cells
003   tile, global route            92995c2     +6.1     0        -58.4   0          n/a     4,440 cells
004   tile, hold repair at CTS      56c34f6     +23.2    0        +4.6    n/a        n/a     4,816 cells
004   tile, global route            56c34f6     +6.4     0        +5.0    0          n/a     4,816 cells
004   tile, routed and ECO          56c34f6     +18.7    0        +0.7    0          0       4,816 cells
004   tile, sign-off                c7fe0d1     +14.4    0        -0.074  0          0       4,816 cells
005   top, clock tree               f0f18d6     -5.8     -12      -9.7    n/a        n/a     4,806 cells
005   top, global route             f0f18d6     -35.0    -331     +0.6    0          n/a     4,806 cells
005   top, detailed route           f0f18d6     -104.2   -7,904   -47.2   0          1       4,806 cells
005   top, routed and ECO           f0f18d6     -137.9   -3,917   -35.5   0          0       4,806 cells
005   top, sign-off                 f0f18d6     -137.9   -3,874   -124.5  0          24,074  4,806 cells
006   tile, global route            2a03728     +5.7     0        +10.0   0          n/a     4,996 cells
006   tile, routed and ECO          2a03728     +7.3     0        +6.0    0          0       4,996 cells
006   tile, sign-off                2a03728     +3.3     0        +6.0    0          0       4,996 cells
007   top, clock tree               a9a83a1     +0.2     0        -15.1   n/a        n/a     4,704 cells
007   top, global route             a9a83a1     -35.6    -613     +9.3    0          n/a     4,704 cells
007   top, detailed route           a9a83a1     -35.9    -182     -46.7   0          0       4,704 cells
007   top, routed and ECO           cbf13e4     -64.4    -323     -22.2   0          0       4,704 cells
007   top, sign-off                 6f32131     -64.4    -323     -58.6   0          0       4,704 cells
008   tile, clean rebuild, sign-off dd19104     +3.3     0        +6.0    0          0       4,996 cells
008   top, clean rebuild, sign-off  dd19104     -64.4    -323     -58.6   0          0       4,704 cells
009   top, global route (branch)    db26fda     -13.7    -95      +5.1    0          n/a     n/a
009   top, ECO (branch)             db26fda     -26.3    -114     -15.6   0          0       5,067 cells
009   top, sign-off, not recorded   db26fda     -26.3    -114     -31.7   0          0       5,067 cells
010   top, global route             014acff     +8.9     0        +10.0   0          n/a     n/a
010   top, detailed route           014acff     -33.4    -33      -9.0    0          3       n/a
010   top, routed and ECO           510a0ed     +11.4    0        +7.8    0          0       3,833 um2
010   top, sign-off, not recorded   510a0ed     +11.6    0        +6.3    0          40      3,833 um2
011   top, global route             510a0ed     +0.9     0        +5.1    0          n/a     n/a
011   top, detailed route           510a0ed     +17.3    0        +0.8    0          0       n/a
012   tile, routed (branch)         99ed5dd     +22.1    0        +4.0    0          0       n/a
012   tile, sign-off, not recorded  99ed5dd     +18.2    0        +4.0    0          n/a     n/a
013   tile, global route            ecb9fed     +7.0     0        +10.0   0          n/a     n/a
013   tile, sign-off                ecb9fed     +17.2    0        +5.3    0          0       4,954 um2
013   top, global route             ecb9fed     +12.7    0        +10.0   0          n/a     n/a
013   top, detailed route           ecb9fed     +39.9    0        +4.1    0          0       n/a
013   top, routed ECO               cc0e174     -5.6     -6       +3.2    0          0       n/a
013   top, final pass, routed       ead3073     +15.7    0        +3.2    0          0       n/a
013   top, sign-off                 ead3073     +15.7    0        +3.2    0          0       3,865 um2
014   top, final pass, routed       0dc14a7     +19.0    0        -4.0    0          0       n/a
015   top, final pass, routed       96fa546     +15.6    0        +5.0    0          0       n/a
015   top, sign-off                 96fa546     +15.6    0        +5.1    0          0       3,865 um2
016   top, final pass, trial        d5ffb63     +15.2    0        +5.0    0          0       n/a
016   top, sign-off, not recorded   d5ffb63     +15.2    0        +5.1    0          0       3,865 um2
017   tile, global route            d5ffb63     +7.0     0        +10.0   0          n/a     n/a
017   tile, sign-off (release)      d5ffb63     +17.2    0        +5.3    0          0       4,954 um2
017   top, global route             d5ffb63     +12.7    0        +10.0   0          n/a     n/a
017   top, detailed route           d5ffb63     +39.9    0        +4.1    0          0       n/a
017   top, final pass, routed       d5ffb63     +15.2    0        +5.0    0          0       n/a
017   top, sign-off (release)       d5ffb63     +15.2    0        +5.1    0          0       3,865 um2
018   tile, clock tree (groups)     53d41c8     +31.1    0        +10.0   n/a        n/a     n/a
018   top, final pass (groups)      53d41c8     +29.8    0        +7.1    0          0       n/a
018   flat timing, func SS (groups) 53d41c8     -8.5     -55.1    +20.8   n/a        n/a     n/a
019   tile, sign-off (groups)       d7fd2b0     +7.6     0        +5.5    0          0       4,393 um2
019   top, routed ECO (groups)      d7fd2b0     +25.0    0        +7.8    0          0       n/a
020   tile, clock tree (groups)     e15a933     +1.7     0        n/a     n/a        n/a     n/a
020   tile, sign-off (groups)       da9a540     +12.9    0        +8.1    0          0       4,395 um2
020   top, sign-off (groups)        da9a540     +36.8    0        +5.2    0          0       4,131 um2
020   flat timing, func SS (groups) da9a540     +10.8    0        +25.3   n/a        n/a     n/a
020   tile, ECO (groups)            35fb4bf     -6.1     -33.4    +5.6    0          0       n/a
021   tile, global route            5b10177     +14.6    0        +10.0   0          n/a     n/a
021   tile, sign-off                5b10177     +21.0    0        +6.8    0          0       4,514 um2
021   top, final pass, routed       5b10177     +33.1    0        +8.0    0          0       n/a
021   top, sign-off                 5b10177     +33.1    0        +8.0    0          0       4,161 um2
021   flat timing, func SS          5b10177     +13.5    0        +24.9   n/a        n/a     n/a
022   tile, global route            3f7e870     +14.5    0        +10.0   0          n/a     n/a
022   tile, sign-off                3f7e870     +21.4    0        +6.0    0          0       4,481 um2
022   top, final pass, routed       3f7e870     +25.0    0        +7.1    0          0       n/a
022   top, sign-off                 3f7e870     +25.0    0        -3.4    0          0       4,134 um2
023   top, shift stage, FF hold     209d09c     n/a      n/a      -3.4    n/a        n/a     n/a
023   top, sign-off                 209d09c     +25.0    0        +7.0    0          0       4,134 um2
024   tile, global route (release)  e404e6a     +14.5    0        +10.0   0          n/a     n/a
024   tile, sign-off (release 1.1)  e404e6a     +21.4    0        +6.0    0          0       4,481 um2
024   top, global route (release)   e404e6a     +22.8    0        +9.2    0          n/a     n/a
024   top, final pass, routed       e404e6a     +25.0    0        +7.1    0          0       n/a
024   top, shift stage, FF hold     e404e6a     n/a      n/a      -3.4    n/a        n/a     n/a
024   top, sign-off (release 1.1)   e404e6a     +25.0    0        +7.0    0          0       4,134 um2
025   tile, HB cells, sign-off      18cbd3e     +28.9    0        +0.8    0          0       4,434 um2
025   top, HB cells, sign-off       7ed10fb     +17.4    0        +7.8    0          0       4,055 um2
026   tile, sign-off (release 1.2)  3f1f874     +21.4    0        +6.0    0          0       4,481 um2
026   top, global route (release)   3f1f874     +21.3    0        +9.7    0          n/a     n/a
026   top, final pass, routed       3f1f874     +45.0    0        +7.7    0          0       n/a
026   top, sign-off (release 1.2)   3f1f874     +45.0    0        +7.7    0          0       4,155 um2
===== ============================= =========== ======== ======== ======= ========== ======= ===============
