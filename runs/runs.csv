run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
2026-12-24-first-placement,global placement,,,,,,325430,make ci-place; check_floorplan and signoff --early pass
2026-12-24-first-placement,detailed placement,0.578,0.0,0.236,66158,,328161,ss with ideal clocks and placement parasitics (func.sdc); overflow from a global route estimate
