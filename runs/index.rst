Runs
====

Each row is one run of the flow that decided something. Timing is at the SS corner in mode
``func`` at 0.980 ns, with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty.
Before the clock tree it uses ideal clocks and placement wire estimates, so it is an
estimate, and the SRAMs have a typical view only. Hold, overflow and DRC are not measured
before routing ("none" below). Sign-off runs time the routed layout with propagated clocks
and extracted parasitics; their hold column is the worst hold slack (ps) at the fast corner,
and DRC counts the kit deck's markers. Area is the standard-cell area without taps. The B0
gap is the worst setup slack (ps) of the routed A0 layout at 0.941 ns, from ``make b0-gap``
(level alone; "none" where it was not measured), and for a B0 run its own setup slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - B0 gap
     - Record
   * - 1
     - bank_slice
     - 977c5fa
     - placement
     - 0
     - 0
     - none
     - none
     - none
     - 1,279
     - none
     - `bank slice placement <001-bank-slice-placement.rst>`_
   * - 2
     - replay_ctrl
     - e7cb2a1
     - synthesis
     - -1,220 (estimate)
     - not kept
     - none
     - none
     - none
     - not kept
     - none
     - `controller first synthesis <002-controller-synthesis.rst>`_
   * - 3
     - tridacna_rb
     - 3e0439d
     - placement
     - 0
     - 0
     - none
     - none
     - none
     - 1,926
     - none
     - `top placement <003-top-placement.rst>`_
   * - 4
     - replay_ctrl
     - 3e0439d
     - placement
     - -312.7
     - -609.9
     - none
     - none
     - none
     - 7,430
     - none
     - `controller placement <004-controller-placement.rst>`_
   * - 5
     - bank_slice
     - 2b75683
     - placement
     - 0
     - 0
     - none
     - none
     - none
     - 1,279
     - none
     - `full pass at 2b75683 <005-full-pass-placement.rst>`_
   * - 6
     - replay_ctrl
     - 2b75683
     - placement
     - -35.4
     - -4.44
     - none
     - none
     - none
     - 5,843
     - none
     - `full pass at 2b75683 <005-full-pass-placement.rst>`_
   * - 7
     - tridacna_rb
     - 2b75683
     - placement
     - 0
     - 0
     - none
     - none
     - none
     - 1,924
     - none
     - `full pass at 2b75683 <005-full-pass-placement.rst>`_
   * - 8
     - replay_ctrl
     - 98227b0
     - placement
     - -78.5
     - -37.6
     - none
     - none
     - none
     - 5,860
     - none
     - `controller after the free-cell count <008-controller-free-cells.rst>`_
   * - 9
     - tridacna_rb
     - 98227b0
     - placement
     - 0
     - 0
     - none
     - none
     - none
     - 1,930
     - none
     - `controller after the free-cell count <008-controller-free-cells.rst>`_
   * - 10
     - bank_slice
     - 0f3961d
     - sign-off
     - +0.9
     - 0
     - +1.0
     - 0
     - 0
     - 1,715
     - none
     - `first full pass to GDS and sign-off <010-first-full-pass.rst>`_
   * - 11
     - replay_ctrl
     - 0f3961d
     - sign-off
     - -9.0
     - -0.18
     - +8.9
     - 0
     - 0
     - 6,149
     - none
     - `first full pass to GDS and sign-off <010-first-full-pass.rst>`_
   * - 12
     - tridacna_rb
     - 0f3961d
     - sign-off
     - +92.6
     - 0
     - +5.8
     - 0
     - 0, 0N
     - 3,165
     - none
     - `first full pass to GDS and sign-off <010-first-full-pass.rst>`_
   * - 13
     - replay_ctrl
     - 1e5bed7
     - placement
     - -176.6
     - -234.8
     - none
     - none
     - none
     - not read
     - none
     - `descriptor bandwidth and the controller's timing <013-descriptor-bandwidth.rst>`_
   * - 14
     - replay_ctrl
     - e88e59d
     - ECO
     - -43.3
     - not read
     - 0
     - 0
     - none
     - not read
     - none
     - `descriptor bandwidth and the controller's timing <013-descriptor-bandwidth.rst>`_
   * - 15
     - replay_ctrl
     - 5aad8fa
     - placement
     - -31.2
     - -1.44
     - none
     - none
     - none
     - not read
     - none
     - `descriptor bandwidth and the controller's timing <013-descriptor-bandwidth.rst>`_
   * - 16
     - replay_ctrl
     - a04ea7e
     - ECO
     - -20.8
     - -0.43
     - 0
     - 0
     - none
     - 7,903
     - none
     - `descriptor bandwidth and the controller's timing <013-descriptor-bandwidth.rst>`_
   * - 17
     - replay_ctrl
     - 5e45ef7
     - ECO
     - -21.2
     - -0.54
     - 0
     - 0
     - none
     - 7,903
     - none
     - `descriptor bandwidth and the controller's timing <013-descriptor-bandwidth.rst>`_
   * - 18
     - bank_slice
     - ddbe7b0
     - sign-off
     - +0.9
     - 0
     - +1.0
     - 0
     - 0
     - 1,715
     - -13.8
     - `second full pass <018-second-full-pass.rst>`_
   * - 19
     - replay_ctrl
     - 114032c
     - sign-off
     - -27.0
     - -1.04
     - +8.2
     - 0
     - 0
     - 7,903
     - -44.5
     - `second full pass <018-second-full-pass.rst>`_
   * - 20
     - tridacna_rb
     - ddbe7b0
     - sign-off
     - +66.5
     - 0
     - +8.1
     - 0
     - 0
     - not read
     - +27.3
     - `second full pass <018-second-full-pass.rst>`_
   * - 21
     - tridacna_rb
     - ddbe7b0
     - power and ir
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - `second full pass <018-second-full-pass.rst>`_
   * - 22
     - tridacna_rb
     - 3b99ea4
     - sign-off
     - +66.5
     - 0
     - +8.1
     - 0
     - 0
     - not read
     - +27.3
     - `second full pass <018-second-full-pass.rst>`_
   * - 23
     - replay_ctrl
     - e0c3211
     - sign-off (slack)
     - -12.9
     - not read
     - +8.2
     - 0
     - not run
     - 7,903
     - none
     - `link loop <023-link-loop.rst>`_
   * - 24
     - bank_slice
     - 38c9743
     - GDS (flow)
     - +0.2
     - 0
     - -0.3
     - 0
     - none
     - not read
     - none
     - `error injection at every code bit <024-injection-position.rst>`_
   * - 25
     - bank_slice
     - bf68c55
     - mutants alone
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - `error injection at every code bit <024-injection-position.rst>`_
   * - 26
     - tridacna_rb
     - bf68c55
     - mutants alone
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - `error injection at every code bit <024-injection-position.rst>`_
   * - 27
     - tridacna_rb
     - a9bdf77
     - slack and electrical
     - +24.9
     - 0
     - +6.5
     - 0
     - not read
     - 2,739
     - none
     - `top hold repair <027-top-hold-repair.rst>`_
   * - 28
     - bank_slice
     - a9bdf77
     - slack and electrical, SRAM margin 5 ps
     - -9.8
     - -0.11
     - -1.3
     - 0
     - not read
     - 1,679
     - none
     - `top hold repair <027-top-hold-repair.rst>`_
   * - 29
     - replay_ctrl
     - not committed
     - final
     - -21.5
     - -1.04
     - +7.3
     - 0
     - none
     - 7,937
     - none
     - `controller setup margin <029-controller-margin.rst>`_
   * - 30
     - replay_ctrl
     - not committed
     - final
     - -65.0
     - -18.0
     - +8.4
     - 0
     - none
     - 8,290
     - none
     - `controller setup margin <029-controller-margin.rst>`_
   * - 31
     - replay_ctrl
     - not committed
     - ECO (final stopped)
     - -41.5
     - -2.12
     - 0
     - 0
     - none
     - 8,286
     - none
     - `controller setup margin <029-controller-margin.rst>`_
   * - 32
     - replay_ctrl
     - not committed
     - final
     - -20.6
     - -0.44
     - +7.1
     - 0
     - none
     - 8,007
     - none
     - `controller setup margin <029-controller-margin.rst>`_
   * - 33
     - replay_ctrl
     - not kept
     - final
     - -20.6
     - -0.44
     - +7.1
     - 0
     - none
     - 8,007
     - none
     - `controller setup margin <029-controller-margin.rst>`_
   * - 34
     - replay_ctrl
     - not kept
     - sign-off (slack)
     - -20.2
     - -0.23
     - +7.1
     - 0
     - not run
     - 8,007
     - none
     - `controller setup margin <029-controller-margin.rst>`_
   * - 35
     - bank_slice
     - ef495fe
     - sign-off, SIGNOFF FAIL (goals)
     - met
     - 0
     - met
     - 0
     - 0
     - not kept
     - none
     - `third full pass <035-third-full-pass.rst>`_
   * - 36
     - replay_ctrl
     - ef495fe
     - sign-off, stopped after slack
     - met
     - 0
     - -1.2
     - 0
     - not run
     - not kept
     - none
     - `third full pass <035-third-full-pass.rst>`_
   * - 37
     - replay_ctrl
     - 1153608
     - global route
     - -165.3
     - -129.6
     - none
     - 0
     - none
     - 8,123
     - none
     - `third full pass <035-third-full-pass.rst>`_
   * - 38
     - bank_slice
     - 1153608
     - sign-off, SIGNOFF FAIL (slack)
     - +20.9
     - 0
     - -0.7
     - 0
     - 0
     - 1,925
     - none
     - `third full pass <035-third-full-pass.rst>`_
   * - 39
     - bank_slice
     - d5b161a
     - sign-off, SIGNOFF PASS
     - +15.9
     - 0
     - +0.05
     - 0
     - 0
     - 1,950
     - -6.1
     - `third full pass <035-third-full-pass.rst>`_
   * - 40
     - replay_ctrl
     - d5b161a
     - sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +3.5
     - 0
     - 0
     - 8,207
     - -22.4
     - `third full pass <035-third-full-pass.rst>`_
   * - 41
     - tridacna_rb
     - d5b161a
     - sign-off, SIGNOFF OPEN (ir, tool)
     - +106.2
     - 0
     - +5.0
     - 0
     - 0
     - 2,894
     - +81.8
     - `third full pass <035-third-full-pass.rst>`_
   * - 42
     - bank_slice B0
     - 6c3be40
     - B0 sign-off
     - +18.8
     - 0
     - -0.5
     - 0
     - 0
     - 1,949
     - +18.8
     - `third full pass <035-third-full-pass.rst>`_
   * - 43
     - replay_ctrl B0
     - 6c3be40
     - B0 sign-off
     - -5.5
     - -0.011
     - +3.3
     - 0
     - 0
     - 8,208
     - -5.5
     - `third full pass <035-third-full-pass.rst>`_
   * - 44
     - tridacna_rb B0
     - 6c3be40
     - B0 sign-off
     - +88.6
     - 0
     - +5.0
     - 0
     - 0
     - 2,894
     - +88.6
     - `third full pass <035-third-full-pass.rst>`_
   * - 45
     - bank_slice B0
     - 6c3be40
     - B0 sign-off, SIGNOFF OPEN (slack)
     - +18.8
     - 0
     - -0.5
     - 0
     - 0
     - 1,949
     - +18.8
     - `third full pass <035-third-full-pass.rst>`_
   * - 46
     - bank_slice B0
     - d20fa40
     - B0 sign-off, SIGNOFF PASS
     - +17.5
     - 0
     - +7.0
     - 0
     - 0
     - 1,950
     - +17.5
     - `B0 closure <046-b0-closure.rst>`_
   * - 47
     - replay_ctrl B0
     - d20fa40
     - B0 sign-off, SIGNOFF PASS
     - +1.3
     - 0
     - +4.1
     - 0
     - 0
     - 8,208
     - +1.3
     - `B0 closure <046-b0-closure.rst>`_
   * - 48
     - tridacna_rb B0
     - d20fa40
     - B0 sign-off, SIGNOFF OPEN (ir, frozen, goals: tool rows)
     - +35.8
     - 0
     - +7.0
     - 0
     - 0
     - 2,903
     - +35.8
     - `B0 closure <046-b0-closure.rst>`_
   * - 49
     - bank_slice (clean checkout)
     - d20fa40
     - sign-off, SIGNOFF PASS
     - +15.9
     - 0
     - +0.05
     - 0
     - 0
     - 1,950
     - none
     - `B0 closure <046-b0-closure.rst>`_
   * - 50
     - replay_ctrl (clean checkout)
     - d20fa40
     - sign-off, SIGNOFF PASS
     - +11.8
     - 0
     - +3.5
     - 0
     - 0
     - 8,207
     - none
     - `B0 closure <046-b0-closure.rst>`_
   * - 51
     - tridacna_rb (clean checkout)
     - d20fa40
     - sign-off, SIGNOFF FAIL (record against run 41), open: ir
     - +53.4
     - 0
     - +7.0
     - 0
     - 0
     - 2,903
     - none
     - `B0 closure <046-b0-closure.rst>`_
   * - 52
     - tridacna_rb
     - 4b51bfc
     - sign-off, SIGNOFF OPEN (ir: tool row)
     - +53.4
     - 0
     - +7.0
     - 0
     - 0
     - 2,903
     - +35.8 (run 48)
     - `B0 closure <046-b0-closure.rst>`_
   * - 53
     - bank_slice B0 (clean checkout)
     - d8d45d0
     - B0 sign-off, SIGNOFF PASS
     - +17.5
     - 0
     - +7.0
     - 0
     - 0
     - 1,950
     - +17.5
     - `B0 closure <046-b0-closure.rst>`_
   * - 54
     - replay_ctrl B0 (clean checkout)
     - d8d45d0
     - B0 sign-off, SIGNOFF PASS
     - +1.3
     - 0
     - +4.1
     - 0
     - 0
     - 8,208
     - +1.3
     - `B0 closure <046-b0-closure.rst>`_
   * - 55
     - tridacna_rb B0 (clean checkout)
     - d8d45d0
     - B0 sign-off, SIGNOFF OPEN (ir, frozen, goals: tool rows)
     - +35.8
     - 0
     - +7.0
     - 0
     - 0
     - 2,903
     - +35.8
     - `B0 closure <046-b0-closure.rst>`_
   * - 56
     - replay_ctrl
     - 3d97b42 (changes not taken)
     - final (trial)
     - -54.1
     - -18.6
     - met
     - 0
     - none
     - 8,190
     - none
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 57
     - replay_ctrl
     - 998e12d (changes not taken)
     - final (trial)
     - -69.1
     - -40.2
     - met
     - 0
     - none
     - 8,252
     - none
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 58
     - replay_ctrl
     - 5849d3c
     - ECO (trial); the flow stops at 32.0% SLVT
     - met
     - 0
     - met
     - 0
     - none
     - 8,192
     - none
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 59
     - replay_ctrl
     - 9defe25
     - final (trial)
     - +4.5
     - 0
     - met
     - 0
     - none
     - 8,278
     - -34.5
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 60
     - replay_ctrl
     - 89a8c14
     - final (trial)
     - -1.3
     - -0.002
     - met
     - 0
     - none
     - 7,905
     - -18.9
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 61
     - bank_slice
     - 89a8c14
     - sign-off, SIGNOFF PASS
     - +15.9
     - 0
     - +0.05
     - 0
     - 0
     - 1,950
     - -6.1
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 62
     - replay_ctrl
     - 89a8c14
     - sign-off, SIGNOFF PASS
     - +12.9
     - 0
     - +6.7
     - 0
     - 0
     - 7,849
     - -16.9
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 63
     - tridacna_rb
     - 89a8c14
     - sign-off, SIGNOFF OPEN (ir: tool row)
     - +28.6
     - 0
     - +3.6
     - 0
     - 0
     - 2,800
     - +10.5
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 64
     - bank_slice B0
     - 89a8c14
     - B0 sign-off, SIGNOFF PASS
     - +17.5
     - 0
     - +7.0
     - 0
     - 0
     - 1,950
     - +17.5
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 65
     - replay_ctrl B0
     - 89a8c14
     - B0 sign-off, SIGNOFF PASS
     - +12.0
     - 0
     - +5.2
     - 0
     - 0
     - 7,869
     - +12.0
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 66
     - tridacna_rb B0
     - 89a8c14
     - B0 sign-off, SIGNOFF OPEN (ir: tool row)
     - +38.0
     - 0
     - +3.6
     - 0
     - 0
     - 2,799
     - +38.0
     - `fourth full pass <056-fourth-full-pass.rst>`_
   * - 67
     - bank_slice
     - 0bf62af
     - final (trial), sign-off slack and electrical checks
     - +14.0
     - 0
     - +6.4
     - 0
     - none
     - 1,933
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 68
     - bank_slice
     - 0bf62af with 10 ps at the SRAMs (not taken)
     - final (trial)
     - met
     - 0
     - met
     - 0
     - none
     - 1,993
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 69
     - bank_slice
     - 0bf62af with 8 ps at the SRAMs (not taken)
     - final (trial)
     - met
     - 0
     - met
     - 0
     - none
     - 1,945
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 70
     - tridacna_rb
     - 0bf62af
     - final (trial), sign-off slack and electrical checks; electrical fails on ``out_credit``'s port buffer
     - +31.5
     - 0
     - +4.7
     - 0
     - none
     - 2,957
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 71
     - tridacna_rb
     - 21563c8
     - final (trial), sign-off slack and electrical checks
     - +49.8
     - 0
     - +6.3
     - 0
     - none
     - 2,959
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 72
     - replay_ctrl
     - 3a65c7a with the ACK engine kept (changes not taken)
     - final (trial)
     - -27.3
     - -6.66
     - met
     - 0
     - none
     - none
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 73
     - replay_ctrl
     - 3a65c7a (changes not taken)
     - final (trial), sign-off slack and electrical checks
     - +13.1
     - 0
     - +8.3
     - 0
     - none
     - 8,139
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 74
     - tridacna_rb
     - 3a65c7a (changes not taken)
     - final (trial)
     - met
     - 0
     - met
     - 0
     - none
     - none
     - none
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 75
     - bank_slice
     - c6c11ae
     - sign-off (``make signoff``), SIGNOFF PASS
     - +14.0
     - 0
     - +6.4
     - 0
     - 0
     - 1,864
     - -8.8
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 76
     - replay_ctrl
     - c6c11ae
     - sign-off (``make signoff``), SIGNOFF PASS
     - +12.9
     - 0
     - +6.7
     - 0
     - 0
     - 7,849
     - -16.9
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 77
     - tridacna_rb
     - c6c11ae
     - sign-off (``make signoff``), SIGNOFF OPEN (ir: ``tool:`` row)
     - +49.8
     - 0
     - +6.3
     - 0
     - 0
     - 2,804
     - +31.8
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 78
     - bank_slice B0
     - c6c11ae
     - B0 sign-off (``make signoff-b0``), SIGNOFF PASS
     - +18.6
     - 0
     - +6.8
     - 0
     - 0
     - 1,867
     - +18.6
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 79
     - replay_ctrl B0
     - c6c11ae
     - B0 sign-off (``make signoff-b0``), SIGNOFF PASS
     - +12.0
     - 0
     - +5.2
     - 0
     - 0
     - 7,869
     - +12.0
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 80
     - tridacna_rb B0
     - c6c11ae
     - B0 sign-off (``make signoff-b0``), SIGNOFF OPEN (ir, frozen, goals: ``tool:`` rows)
     - +32.2
     - 0
     - +6.3
     - 0
     - 0
     - 2,804
     - +32.2
     - `fifth full pass <067-fifth-full-pass.rst>`_
   * - 81
     - bank_slice
     - c4a3827
     - release 1.0 sign-off (``make signoff``), SIGNOFF PASS
     - +14.0
     - 0
     - +6.4
     - 0
     - 0
     - 1,864
     - -8.8
     - `release 1.0 <081-release-1.0.rst>`_
   * - 82
     - replay_ctrl
     - c4a3827
     - release 1.0 sign-off (``make signoff``), SIGNOFF PASS
     - +12.9
     - 0
     - +6.7
     - 0
     - 0
     - 7,849
     - -16.9
     - `release 1.0 <081-release-1.0.rst>`_
   * - 83
     - tridacna_rb
     - c4a3827
     - release 1.0 sign-off (``make signoff``), SIGNOFF OPEN (ir: ``tool:`` row)
     - +49.8
     - 0
     - +6.3
     - 0
     - 0
     - 2,804
     - +31.8
     - `release 1.0 <081-release-1.0.rst>`_
   * - 84
     - bank_slice B0
     - c4a3827
     - release 1.0 B0 sign-off (``make signoff-b0``), SIGNOFF PASS
     - +18.6
     - 0
     - +6.8
     - 0
     - 0
     - 1,867
     - +18.6
     - `release 1.0 <081-release-1.0.rst>`_
   * - 85
     - replay_ctrl B0
     - c4a3827
     - release 1.0 B0 sign-off (``make signoff-b0``), SIGNOFF PASS
     - +12.0
     - 0
     - +5.2
     - 0
     - 0
     - 7,869
     - +12.0
     - `release 1.0 <081-release-1.0.rst>`_
   * - 86
     - tridacna_rb B0
     - c4a3827
     - release 1.0 B0 sign-off (``make signoff-b0``), SIGNOFF OPEN (ir, frozen, goals: ``tool:`` rows)
     - +32.2
     - 0
     - +6.3
     - 0
     - 0
     - 2,804
     - +32.2
     - `release 1.0 <081-release-1.0.rst>`_
   * - 88
     - replay_ctrl
     - 2924acd
     - placement (judgement of the full-load changes)
     - -3.5
     - -0.004
     - none
     - none
     - none
     - none
     - none
     - `full load <088-full-load.rst>`_
   * - 89
     - tridacna_rb
     - 2924acd
     - placement (judgement of the full-load changes)
     - +60.1
     - 0
     - none
     - none
     - none
     - none
     - none
     - `full load <088-full-load.rst>`_
   * - 90
     - replay_ctrl
     - 2924acd
     - final (trial), 10 ps of setup kept, B0 rounds
     - +0.2
     - 0
     - met
     - 0
     - none
     - 8,444
     - -28.2 (rounds end -18.6)
     - `full load <088-full-load.rst>`_
   * - 91
     - replay_ctrl
     - 2924acd
     - final (trial), 20 ps of setup kept, B0 rounds
     - +18.6
     - 0
     - met
     - 0
     - none
     - 8,440
     - -18.4 (rounds close)
     - `full load <088-full-load.rst>`_
   * - 92
     - replay_ctrl
     - 045555c (trial merge, changes not taken)
     - final (trial), B0 rounds
     - +5.9
     - 0
     - met
     - 0
     - none
     - none
     - -32.2 (rounds end -30.8)
     - `full load <088-full-load.rst>`_
   * - 93
     - replay_ctrl
     - 4f36103 (changes not taken)
     - global route (trial)
     - -178.7
     - -258.21
     - none
     - none
     - none
     - none
     - none
     - `full load <088-full-load.rst>`_
   * - 94
     - bank_slice
     - 3600dae
     - release 1.1 sign-off (``make signoff``), SIGNOFF PASS
     - +14.0
     - 0
     - +6.4
     - 0
     - 0
     - 1,864
     - -8.8
     - `release 1.1 <094-release-1.1.rst>`_
   * - 95
     - replay_ctrl
     - 3600dae
     - release 1.1 sign-off (``make signoff``), SIGNOFF PASS
     - +17.6
     - 0
     - +6.1
     - 0
     - 0
     - 8,384
     - -21.6
     - `release 1.1 <094-release-1.1.rst>`_
   * - 96
     - tridacna_rb
     - 3600dae
     - release 1.1 sign-off (``make signoff``), SIGNOFF OPEN (ir: ``tool:`` row)
     - +18.0
     - 0
     - +6.3
     - 0
     - 0
     - 3,314
     - -0.2
     - `release 1.1 <094-release-1.1.rst>`_
   * - 97
     - bank_slice B0
     - 3600dae
     - release 1.1 B0 sign-off (``make signoff-b0``), SIGNOFF PASS
     - +18.6
     - 0
     - +6.8
     - 0
     - 0
     - 1,867
     - +18.6
     - `release 1.1 <094-release-1.1.rst>`_
   * - 98
     - replay_ctrl B0
     - 3600dae
     - release 1.1 B0 sign-off (``make signoff-b0``), SIGNOFF PASS
     - +6.0
     - 0
     - +5.6
     - 0
     - 0
     - 8,397
     - +6.0
     - `release 1.1 <094-release-1.1.rst>`_
   * - 99
     - tridacna_rb B0
     - 3600dae
     - release 1.1 B0 sign-off (``make signoff-b0``), SIGNOFF OPEN (ir: ``tool:`` row)
     - +36.0
     - 0
     - +6.3
     - 0
     - 0
     - 3,314
     - +36.0
     - `release 1.1 <094-release-1.1.rst>`_
   * - 100
     - replay_ctrl
     - 672a03d
     - global routing (sequencer and loop repairs)
     - -40.6
     - -8.24
     - none
     - 0
     - none
     - 8,520
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 101
     - replay_ctrl
     - 0301015
     - global routing (ACK engine and top repairs)
     - -18.0
     - -0.33
     - none
     - 0
     - none
     - 8,182
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 102
     - replay_ctrl
     - 3546a59
     - final (both groups of repairs)
     - -66.9
     - -71.4
     - 0
     - 0
     - 0
     - 8,337
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 103
     - replay_ctrl
     - b9d94d6
     - global routing (with the walker and pool repairs)
     - -165.2
     - -189.1
     - none
     - 0
     - none
     - 8,311
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 104
     - replay_ctrl
     - 30c4b4a
     - global routing (with the constraint repairs), density 0.60, 20% of M4 to M6 kept
     - -176.2
     - -182.3
     - none
     - 0
     - none
     - 8,304
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 105
     - replay_ctrl
     - 30c4b4a
     - global routing, as run 104 with routability-driven placement
     - -176.2
     - -182.3
     - none
     - 0
     - none
     - 8,304
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 106
     - replay_ctrl
     - 30c4b4a
     - global routing, density 0.55
     - -120.3
     - -186.7
     - none
     - 0
     - none
     - none
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 107
     - replay_ctrl
     - 30c4b4a
     - detailed routing stopped with 45 violations, 10% of M4 to M6 kept
     - -120.0 (global routing)
     - -109.4
     - none
     - 0
     - 45
     - 8,301
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 108
     - replay_ctrl
     - 30c4b4a
     - final, density 0.55 and 10% kept; the flow stops on 32.7% SLVT
     - -21.8
     - -2.52
     - 0
     - 0
     - 0
     - 8,415
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 109
     - bank_slice
     - d699a4f
     - sign-off of the present netlist (``make signoff``), SIGNOFF PASS
     - +9.1
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 110
     - replay_ctrl
     - d699a4f
     - final in the sign-off clones, as run 108; no sign-off run
     - -21.8
     - -2.52
     - 0
     - 0
     - 0
     - 8,415
     - none
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 111
     - bank_slice B0
     - d699a4f
     - B0 rounds (``make signoff-b0``), 32.0% of the instances touched, stopped
     - -3.8
     - -0.04
     - 0
     - 0
     - 0
     - none
     - -3.8
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 112
     - bank_slice B0
     - 764ec53
     - B0 rounds, with scan_en left out of the flow's repairs (not kept)
     - met
     - 0
     - 0
     - 0
     - 0
     - none
     - -19.7 (start)
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 113
     - bank_slice B0
     - 764ec53
     - B0 rounds on run 111's A0 layout with scan_en left out of the rounds' repairs (not kept)
     - -3.8
     - -0.04
     - 0
     - 0
     - 0
     - none
     - -18.6 (start)
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 114
     - bank_slice B0
     - f76b288
     - B0 rounds, scan_en left out of the hold repair at global routing and of the rounds (not kept); A0 final -11.7 ps
     - 0
     - 0
     - 0
     - 0
     - 0
     - none
     - -50.7 (start), met
     - `repairs of release 1.1's faults <100-fault-repairs.rst>`_
   * - 115
     - bank_slice B0
     - 91ca092
     - B0 rounds on run 111's A0 layout, setup repair kept to failing paths; 29 instances touched (0.21%)
     - +0.03
     - 0
     - +7.4
     - 0
     - 0
     - none
     - -18.6 (start), met
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 116
     - replay_ctrl
     - 91ca092
     - global route, SRAM pairs back to back in each quarter, density 0.55
     - -66.2
     - -44.57
     - -1.9
     - 0
     - none
     - 8,395
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 117
     - replay_ctrl
     - 91ca092
     - global route, SRAM pairs packed at both ends; overflow, stage stopped
     - none
     - none
     - none
     - not 0 (198% at the worst gcell edge)
     - none
     - none
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 118
     - replay_ctrl
     - 91ca092
     - global route as run 116 with the tool's clock tree repair; each round undone, as run 116
     - -66.2
     - -44.57
     - -1.9
     - 0
     - none
     - 8,395
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 119
     - replay_ctrl
     - 91ca092
     - final, SRAM pairs as run 116, density 0.50
     - +11.1
     - 0
     - 0
     - 0
     - 0
     - 8,405
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 120
     - replay_ctrl
     - 91ca092
     - final, SRAM pairs at 8, 24, 76 and 92% of the width, density 0.55 (kept)
     - +20.4
     - 0
     - 0
     - 0
     - 0
     - 8,429
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 121
     - replay_ctrl
     - 91ca092
     - ECO stage, SRAM pairs as run 120, density 0.50; global route +13.2 ps (not kept)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8,438
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 122
     - replay_ctrl B0
     - 91ca092
     - B0 rounds on run 120's layout; 358 instances touched (0.58%)
     - +5.5
     - 0
     - +8.7
     - 0
     - 0
     - 8,435
     - -13.8 (start), met
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 123
     - bank_slice
     - 799a96a
     - sign-off of release 1.2 (``make signoff``), SIGNOFF PASS
     - +9.1
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 124
     - replay_ctrl
     - 799a96a
     - sign-off of release 1.2 (``make signoff``), SIGNOFF PASS
     - +24.9
     - 0
     - +7.3
     - 0
     - 0
     - 8,371
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 125
     - tridacna_rb
     - 799a96a
     - sign-off of release 1.2 (``make signoff``), SIGNOFF OPEN on the IR ``tool:`` row
     - +16.8
     - 0
     - +4.6
     - 0
     - 0
     - 3,322
     - none
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 126
     - bank_slice B0
     - 5027788
     - B0 sign-off (first ``make signoff-b0``), SIGNOFF PASS; 29 instances touched
     - +8.4
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - +8.4
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 127
     - replay_ctrl B0
     - 5027788
     - B0 sign-off (first ``make signoff-b0``), aim 5 ps, SIGNOFF FAIL on slack; run stopped
     - -2.2
     - -0.004
     - +7.2
     - 0
     - 0
     - 8,376
     - -2.2
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 128
     - replay_ctrl B0
     - 5027788
     - B0 rounds with an aim of 12 ps on run 124's layout, sign-off's slack check alone; 662 instances touched
     - +0.8
     - 0
     - +7.3
     - 0
     - 0
     - none
     - +0.8
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 129
     - bank_slice B0
     - f0d4e00
     - sign-off of release 1.2 (``make signoff-b0``), SIGNOFF PASS; 29 instances touched
     - +8.4
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - +8.4
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 130
     - replay_ctrl B0
     - f0d4e00
     - sign-off of release 1.2 (``make signoff-b0``), SIGNOFF PASS; 662 instances touched
     - +0.8
     - 0
     - +7.3
     - 0
     - 0
     - 8,379
     - +0.8
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 131
     - tridacna_rb B0
     - f0d4e00
     - sign-off of release 1.2 (``make signoff-b0``), SIGNOFF OPEN on the IR ``tool:`` row; 12 instances touched
     - +27.8
     - 0
     - +4.6
     - 0
     - 0
     - 3,322
     - +27.8
     - `closure of the repaired netlist <115-closure.rst>`_
   * - 132
     - replay_ctrl
     - 2e7b728
     - final, repaired RTL with synthesis at the default effort (``SYNTH_EFFORT`` empty); B0 rounds stall at -5.4 ps with 924 instances touched (not kept)
     - +17.9
     - 0
     - +9.6
     - 0
     - 0
     - 8,246
     - -18.4 (start)
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 133
     - replay_ctrl
     - 2e7b728
     - final, repaired RTL with synthesis at high effort (kept); B0 rounds close at +7.5 ps with 100 instances touched
     - +23.9
     - 0
     - +8.8
     - 0
     - 0
     - 8,244
     - -5.6 (start), met
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 134
     - bank_slice
     - 03a5a0d
     - sign-off of release 1.3 (``make signoff``), SIGNOFF PASS
     - +9.1
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - none
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 135
     - replay_ctrl
     - 03a5a0d
     - sign-off of release 1.3 (``make signoff``), SIGNOFF PASS
     - +18.8
     - 0
     - +1.8
     - 0
     - 0
     - 8,185
     - none
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 136
     - tridacna_rb
     - 03a5a0d
     - sign-off of release 1.3 (``make signoff``), SIGNOFF OPEN on the IR ``tool:`` row
     - +18.5
     - 0
     - +5.0
     - 0
     - 0
     - 3,317
     - none
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 137
     - bank_slice B0
     - 03a5a0d
     - sign-off of release 1.3 (``make signoff-b0``), SIGNOFF PASS; 29 instances touched
     - +8.4
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - +8.4
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 138
     - replay_ctrl B0
     - 03a5a0d
     - sign-off of release 1.3 (``make signoff-b0``), SIGNOFF PASS; 100 instances touched
     - +6.3
     - 0
     - +1.8
     - 0
     - 0
     - 8,186
     - +6.3
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 139
     - tridacna_rb B0
     - 03a5a0d
     - sign-off of release 1.3 (``make signoff-b0``), SIGNOFF OPEN on the IR ``tool:`` row; 5 instances touched; flat B0 timing -5.6 ps (not kept)
     - +32.8
     - 0
     - +5.0
     - 0
     - 0
     - 3,317
     - +32.8
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 140
     - tridacna_rb B0
     - c1667c9
     - top's B0 rounds with a 45 ps aim and their sign-off, in the B0 clone of run 139; 14 instances touched
     - +49.5
     - 0
     - +5.0
     - 0
     - 0
     - 3,317
     - +49.5
     - `release 1.3 <132-replay-repairs.rst>`_
   * - 141
     - replay_ctrl
     - before ff68fdd
     - final, the repair as a cut check that counts only pipeline commands that leave with no bypassed cell behind them; final stage stops at 32.9% SLVT (not kept)
     - met
     - 0
     - met
     - 0
     - 0
     - 8,413
     - none
     - `release 1.4 <141-cut-repair.rst>`_
   * - 142
     - replay_ctrl
     - ff68fdd
     - final, the landed repair (kept); B0 rounds stall at -2.85 ps with 1,201 instances touched, and close at +4.13 ps with 1,648 once they may swap pins, clone gates and swap capture registers under the hold margin (commit d5fc216)
     - +17.8
     - 0
     - +8.5
     - 0
     - 0
     - 8,332
     - -17.4 (start), +4.1
     - `release 1.4 <141-cut-repair.rst>`_
   * - 143
     - replay_ctrl
     - ff68fdd
     - final, repairs keep 30 ps of setup (not kept); B0 rounds end at -8.62 ps, -4.89 ps with pin swaps and cloning
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 8,425
     - -17.2 (start)
     - `release 1.4 <141-cut-repair.rst>`_
   * - 144
     - replay_ctrl
     - ff68fdd
     - final, synthesis keeps the best of four builds (not kept); B0 rounds end at +1.05 ps with pin swaps and cloning, +1.30 ps with capture swaps too
     - +9.5
     - 0
     - +10.0
     - 0
     - 0
     - 8,279
     - -26.3 (start)
     - `release 1.4 <141-cut-repair.rst>`_
   * - 145
     - replay_ctrl
     - ff68fdd
     - final, synthesis at maximum effort (not kept); B0 rounds end at -10.79 ps with pin swaps and cloning
     - +5.9
     - 0
     - +8.5
     - 0
     - 0
     - 8,267
     - -20.8 (start)
     - `release 1.4 <141-cut-repair.rst>`_
   * - 146
     - bank_slice
     - 2be8576
     - sign-off of release 1.4 (``make signoff``), SIGNOFF PASS
     - +9.1
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - none
     - `release 1.4 <141-cut-repair.rst>`_
   * - 147
     - replay_ctrl
     - 2be8576
     - sign-off of release 1.4 (``make signoff``), SIGNOFF PASS
     - +16.6
     - 0
     - +5.2
     - 0
     - 0
     - 8,273
     - none
     - `release 1.4 <141-cut-repair.rst>`_
   * - 148
     - tridacna_rb
     - 2be8576
     - sign-off of release 1.4 (``make signoff``), SIGNOFF OPEN on the IR ``tool:`` row
     - +18.2
     - 0
     - +4.5
     - 0
     - 0
     - 3,334
     - none
     - `release 1.4 <141-cut-repair.rst>`_
   * - 149
     - bank_slice B0
     - 2be8576
     - sign-off of release 1.4 (``make signoff-b0``), SIGNOFF PASS; 29 instances touched
     - +8.4
     - 0
     - +6.2
     - 0
     - 0
     - 1,815
     - +8.4
     - `release 1.4 <141-cut-repair.rst>`_
   * - 150
     - replay_ctrl B0
     - 2be8576
     - sign-off of release 1.4 (``make signoff-b0``), SIGNOFF PASS; 1,656 instances touched
     - +3.9
     - 0
     - +5.2
     - 0
     - 0
     - 8,293
     - +3.9
     - `release 1.4 <141-cut-repair.rst>`_
   * - 151
     - tridacna_rb B0
     - 2be8576
     - sign-off of release 1.4 (``make signoff-b0``), SIGNOFF OPEN on the IR ``tool:`` row; 25 instances touched
     - +48.9
     - 0
     - +4.5
     - 0
     - 0
     - 3,334
     - +48.9
     - `release 1.4 <141-cut-repair.rst>`_
