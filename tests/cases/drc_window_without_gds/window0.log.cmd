cd drc && klayout -b -r deck.drc -rd input=window0.gds -rd report=window0.lyrdb -rd top_cell=tsf
