Runs
====

Each row is one run of the layout flow or of sign-off that decided something.
Slack is in ps at the slow corner (SS) for setup and the fast corner (FF) for
hold. Layout-tool figures use its own parasitic estimate; sign-off figures use
extracted parasitics. Area is the standard-cell area without fill, in um2.

=== ================================ ============= ========= ======= ========= ======== === ========= =================================
Run Date and input                   Stage         WNS       TNS     Hold      Overflow DRC Area      Record
=== ================================ ============= ========= ======= ========= ======== === ========= =================================
1   2026-12-20, RTL e8f796b          3_repair      +33.1     0       n/a       0        n/a 9,583     ``01_first_placement.rst``
2   2026-12-20, RTL e8f796b          6_final       +11.0     0       +10.0     0        0   10,649    ``02_first_route.rst``
2s  sign-off of run 2                extracted     +23.3     0       +9.2      n/a      0   10,649    ``02_first_route.rst``
3   2026-12-20, RTL 0aa7f94          6_final       +24.6     0       +13.4     0        0   11,063    ``03_frozen_rtl.rst``
3s  sign-off of run 3                extracted     +36.9     0       +8.8      n/a      0   11,063    ``03_frozen_rtl.rst``
4   2026-12-20, commit 1ab38aa       6_final       +28.5     0       +13.6     0        0   11,052    ``04_power_grid_and_final.rst``
4s  sign-off of run 4 (partial)      extracted     pass      0       +9.1      n/a      0   11,052    ``04_power_grid_and_final.rst``
5   2026-12-20, commit 96e0406       7_eco         +13.0     0       +10.4     0        0   11,092    ``05_electrical_and_signoff.rst``
5s  sign-off of run 5, PASS          extracted     +23.8     0       +9.7      n/a      0   11,092    ``05_electrical_and_signoff.rst``
5r  release run on run 5, PASS       extracted     +23.8     0       +9.7      n/a      0   11,092    ``05_electrical_and_signoff.rst``
6   2026-12-20, ECO 1 on run 5       8_eco1        -0.7      -0.7    +10.4     0        0   11,124    ``06_eco1_release_1_1.rst``
6s  sign-off of run 6, PASS          extracted     +19.3     0       +9.7      n/a      0   11,124    ``06_eco1_release_1_1.rst``
6r  release run on run 6, PASS       extracted     +19.3     0       +9.7      n/a      0   11,124    ``06_eco1_release_1_1.rst``
5a  1.0 again at commit 7e94f27      extracted     +23.8     0       +9.7      n/a      0   11,092    ``06_eco1_release_1_1.rst``
6b  1.1 rebuilt by make release-1.1  extracted     +19.3     0       +9.7      n/a      0   11,124    ``08_speed_grade_1200.rst``
5b  1.0 rebuilt by make release-1.0  extracted     +23.8     0       +9.7      n/a      0   11,092    ``08_speed_grade_1200.rst``
7   1.1's database at 833 ps         extracted     -56.7     -16,300 +9.7      n/a      n/a 11,124    ``07_trial_1200.rst``
8   2.0 at 833 ps, commit 27e980d    extracted     +3.2      0       n/a       0        0   11,300    ``08_speed_grade_1200.rst``
9   2.0 with spare cells             extracted     +8.2      0       +11.4     0        0   11,229    ``08_speed_grade_1200.rst``
10  make signoff, clean 1ebb21b      extracted     +8.2      0       +11.4     0        0   11,229    ``08_speed_grade_1200.rst``
10r release run on run 10, PASS      extracted     +8.2      0       +11.4     n/a      0   11,229    ``08_speed_grade_1200.rst``
11  2.0 rebuilt by make release-2.0  extracted     +8.2      0       +11.4     n/a      0   11,229    ``09_eco2_release_2_1.rst``
12  override trial on run 10         extracted     +8.2      0       n/a       n/a      n/a 11,229    ``09_eco2_release_2_1.rst``
12a ECO 2 on spares, edit 1          8_eco2        -83.3     -3,978  +11.4     n/a      0   11,229    ``09_eco2_release_2_1.rst``
12b ECO 2 on spares, edit 2          8_eco2        -189.3    -18,790 +11.4     n/a      0   11,229    ``09_eco2_release_2_1.rst``
12c ECO 2 on spares, edit 3          8_eco2        -170.4    -16,761 +11.4     n/a      0   11,229    ``09_eco2_release_2_1.rst``
13  ECO 2 with nine new cells        8_eco2        +9.6      0       +11.4     n/a      0   11,230    ``09_eco2_release_2_1.rst``
13s make signoff, clean cfe83c9      extracted     +8.2      0       +11.4     n/a      0   11,230    ``09_eco2_release_2_1.rst``
13r release run on run 13s           extracted     +8.2      0       +11.4     n/a      0   11,230    ``09_eco2_release_2_1.rst``
13b 2.1 rebuilt by release-2.1       extracted     +8.2      0       +11.4     n/a      0   11,230    ``09_eco2_release_2_1.rst``
13c 2.1 rebuilt from 3.0 main line   extracted     +8.2      0       +11.4     n/a      0   11,230    ``09_eco2_release_2_1.rst``
14a square slot F1, commit e8161fa   5_grt         +14.3     0       +10.0     0        n/a 10,907    ``11_square_floorplan.rst``
14b square slot F2, commit e8161fa   5_grt         +16.2     0       +10.1     0        n/a 11,084    ``11_square_floorplan.rst``
14c F1 again to 5_route, 0de5ba5     extracted     +12.1     0       +11.0     0        n/a 11,176    ``11_square_floorplan.rst``
14d F2 again to 5_route, 0de5ba5     extracted     +15.8     0       +11.4     0        n/a 11,163    ``11_square_floorplan.rst``
15  2026-12-21, F1 at commit c80d728 7_eco         +12.0     0       +11.8     0        0   11,176    ``12_square_closure.rst``
15a sign-off of run 15, partial      extracted     +12.1     0       +11.0     n/a      0   11,176    ``12_square_closure.rst``
15s make signoff on run 15, PASS     extracted     +12.1     0       +11.0     n/a      0   11,176    ``12_square_closure.rst``
15b make signoff, clean 9d0a512      extracted     +12.1     0       +11.0     n/a      0   11,176    ``12_square_closure.rst``
16s make signoff, clean bef75c5      extracted     +12.1     0       +11.0     n/a      0   11,176    ``13_release_3_0.rst``
16r release run on run 16s           extracted     +12.1     0       +11.0     n/a      0   11,176    ``13_release_3_0.rst``
16b 3.0 rebuilt by make release-3.0  extracted     +12.1     0       +11.0     n/a      0   11,176    ``13_release_3_0.rst``
17  2026-12-21, RTL 41b18f0          7_eco         +5.6      0       +10.2     0        0   11,556    ``14_allocation_fix.rst``
17q sign-off of run 17, partial      extracted     +11.5     0       +8.9      n/a      n/a 11,556    ``14_allocation_fix.rst``
17s make signoff, clean dfb5a90      extracted     +11.5     0       +8.9      n/a      0   11,556    ``14_allocation_fix.rst``
17t make signoff, clean ca6bfd1      extracted     +11.5     0       +8.9      n/a      0   11,556    ``14_allocation_fix.rst``
17r release run on run 17            extracted     +11.5     0       +8.9      n/a      0   11,556    ``14_allocation_fix.rst``
=== ================================ ============= ========= ======= ========= ======== === ========= =================================
