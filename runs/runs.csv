run,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,core_um,cells
r01_first_synthesis,29cd738+818ffad,floorplan,,,,,,266.9x190.6,152426
r02_first_placement,29cd738+818ffad,3_place,-370.8,-368477,-9.0,1.85% tiles (placer estimate),,266.9x190.6,171314
r03_placement_after_rtl_rounds,443decb (checkout da55c61),3_place,-187.5,-120676,-7.7,,,274.4x196.0,183143
