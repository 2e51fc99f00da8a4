# Bump sites of the top's grid, one feed point each on M9
# Written by scripts/power_sources.py from the grid stage's bump_sites.txt: run
# 'make power-sources' after a change to the top's floorplan or grid, never edit.
[power]
sources.VDD = [["M9", 14.000, 10.000], ["M9", 14.000, 50.000], ["M9", 14.000, 90.000], ["M9", 14.000, 130.000], ["M9", 14.000, 170.000], ["M9", 14.000, 210.000], ["M9", 14.000, 250.000], ["M9", 14.000, 290.000], ["M9", 54.000, 10.000], ["M9", 54.000, 50.000], ["M9", 54.000, 90.000], ["M9", 54.000, 130.000], ["M9", 54.000, 170.000], ["M9", 54.000, 210.000], ["M9", 54.000, 250.000], ["M9", 54.000, 290.000], ["M9", 94.000, 10.000], ["M9", 94.000, 50.000], ["M9", 94.000, 90.000], ["M9", 94.000, 130.000], ["M9", 94.000, 170.000], ["M9", 94.000, 210.000], ["M9", 94.000, 250.000], ["M9", 94.000, 290.000], ["M9", 134.000, 10.000], ["M9", 134.000, 50.000], ["M9", 134.000, 90.000], ["M9", 134.000, 130.000], ["M9", 134.000, 170.000], ["M9", 134.000, 210.000], ["M9", 134.000, 250.000], ["M9", 134.000, 290.000], ["M9", 174.000, 10.000], ["M9", 174.000, 50.000], ["M9", 174.000, 90.000], ["M9", 174.000, 130.000], ["M9", 174.000, 170.000], ["M9", 174.000, 210.000], ["M9", 174.000, 250.000], ["M9", 174.000, 290.000], ["M9", 214.000, 10.000], ["M9", 214.000, 50.000], ["M9", 214.000, 90.000], ["M9", 214.000, 130.000], ["M9", 214.000, 170.000], ["M9", 214.000, 210.000], ["M9", 214.000, 250.000], ["M9", 214.000, 290.000], ["M9", 254.000, 10.000], ["M9", 254.000, 50.000], ["M9", 254.000, 90.000], ["M9", 254.000, 130.000], ["M9", 254.000, 170.000], ["M9", 254.000, 210.000], ["M9", 254.000, 250.000], ["M9", 254.000, 290.000], ["M9", 294.000, 90.000], ["M9", 294.000, 130.000], ["M9", 294.000, 170.000], ["M9", 294.000, 210.000], ["M9", 294.000, 250.000], ["M9", 294.000, 290.000], ["M9", 334.000, 10.000], ["M9", 334.000, 50.000], ["M9", 334.000, 90.000], ["M9", 334.000, 130.000], ["M9", 334.000, 170.000], ["M9", 334.000, 210.000], ["M9", 334.000, 250.000], ["M9", 334.000, 290.000], ["M9", 374.000, 10.000], ["M9", 374.000, 50.000], ["M9", 374.000, 90.000], ["M9", 374.000, 130.000], ["M9", 374.000, 170.000], ["M9", 374.000, 210.000], ["M9", 374.000, 250.000], ["M9", 374.000, 290.000], ["M9", 414.000, 10.000], ["M9", 414.000, 50.000], ["M9", 414.000, 90.000], ["M9", 414.000, 130.000], ["M9", 414.000, 170.000], ["M9", 414.000, 210.000], ["M9", 414.000, 250.000], ["M9", 414.000, 290.000], ["M9", 454.000, 10.000], ["M9", 454.000, 50.000], ["M9", 454.000, 90.000], ["M9", 454.000, 130.000], ["M9", 454.000, 170.000], ["M9", 454.000, 210.000], ["M9", 454.000, 250.000], ["M9", 454.000, 290.000], ["M9", 494.000, 10.000], ["M9", 494.000, 50.000], ["M9", 494.000, 90.000], ["M9", 494.000, 130.000], ["M9", 494.000, 170.000], ["M9", 494.000, 210.000], ["M9", 494.000, 250.000], ["M9", 494.000, 290.000], ["M9", 534.000, 10.000], ["M9", 534.000, 50.000], ["M9", 534.000, 90.000], ["M9", 534.000, 130.000], ["M9", 534.000, 170.000], ["M9", 534.000, 210.000], ["M9", 534.000, 250.000], ["M9", 534.000, 290.000], ["M9", 574.000, 10.000], ["M9", 574.000, 50.000], ["M9", 574.000, 90.000], ["M9", 574.000, 130.000], ["M9", 574.000, 170.000], ["M9", 574.000, 210.000], ["M9", 574.000, 250.000], ["M9", 574.000, 290.000], ["M9", 614.000, 10.000], ["M9", 614.000, 50.000], ["M9", 614.000, 90.000], ["M9", 614.000, 130.000], ["M9", 614.000, 170.000], ["M9", 614.000, 210.000], ["M9", 614.000, 250.000], ["M9", 614.000, 290.000], ["M9", 654.000, 10.000], ["M9", 654.000, 50.000], ["M9", 654.000, 90.000], ["M9", 654.000, 130.000], ["M9", 654.000, 170.000], ["M9", 654.000, 210.000], ["M9", 654.000, 250.000], ["M9", 654.000, 290.000], ["M9", 694.000, 10.000], ["M9", 694.000, 50.000], ["M9", 694.000, 90.000], ["M9", 694.000, 130.000], ["M9", 694.000, 170.000], ["M9", 694.000, 210.000], ["M9", 694.000, 250.000], ["M9", 694.000, 290.000], ["M9", 734.000, 10.000], ["M9", 734.000, 50.000], ["M9", 734.000, 90.000], ["M9", 734.000, 130.000], ["M9", 734.000, 170.000], ["M9", 734.000, 210.000], ["M9", 734.000, 250.000], ["M9", 734.000, 290.000]]
sources.VSS = [["M9", 4.000, 30.000], ["M9", 4.000, 70.000], ["M9", 4.000, 110.000], ["M9", 4.000, 150.000], ["M9", 4.000, 190.000], ["M9", 4.000, 230.000], ["M9", 4.000, 270.000], ["M9", 44.000, 30.000], ["M9", 44.000, 70.000], ["M9", 44.000, 110.000], ["M9", 44.000, 150.000], ["M9", 44.000, 190.000], ["M9", 44.000, 230.000], ["M9", 44.000, 270.000], ["M9", 84.000, 30.000], ["M9", 84.000, 70.000], ["M9", 84.000, 110.000], ["M9", 84.000, 150.000], ["M9", 84.000, 190.000], ["M9", 84.000, 230.000], ["M9", 84.000, 270.000], ["M9", 124.000, 30.000], ["M9", 124.000, 70.000], ["M9", 124.000, 110.000], ["M9", 124.000, 150.000], ["M9", 124.000, 190.000], ["M9", 124.000, 230.000], ["M9", 124.000, 270.000], ["M9", 164.000, 30.000], ["M9", 164.000, 70.000], ["M9", 164.000, 110.000], ["M9", 164.000, 150.000], ["M9", 164.000, 190.000], ["M9", 164.000, 230.000], ["M9", 164.000, 270.000], ["M9", 204.000, 30.000], ["M9", 204.000, 70.000], ["M9", 204.000, 110.000], ["M9", 204.000, 150.000], ["M9", 204.000, 190.000], ["M9", 204.000, 230.000], ["M9", 204.000, 270.000], ["M9", 244.000, 30.000], ["M9", 244.000, 70.000], ["M9", 244.000, 110.000], ["M9", 244.000, 150.000], ["M9", 244.000, 190.000], ["M9", 244.000, 230.000], ["M9", 244.000, 270.000], ["M9", 284.000, 110.000], ["M9", 284.000, 150.000], ["M9", 284.000, 190.000], ["M9", 284.000, 230.000], ["M9", 284.000, 270.000], ["M9", 324.000, 30.000], ["M9", 324.000, 70.000], ["M9", 324.000, 110.000], ["M9", 324.000, 150.000], ["M9", 324.000, 190.000], ["M9", 324.000, 230.000], ["M9", 324.000, 270.000], ["M9", 364.000, 30.000], ["M9", 364.000, 70.000], ["M9", 364.000, 110.000], ["M9", 364.000, 150.000], ["M9", 364.000, 190.000], ["M9", 364.000, 230.000], ["M9", 364.000, 270.000], ["M9", 404.000, 30.000], ["M9", 404.000, 70.000], ["M9", 404.000, 110.000], ["M9", 404.000, 150.000], ["M9", 404.000, 190.000], ["M9", 404.000, 230.000], ["M9", 404.000, 270.000], ["M9", 444.000, 30.000], ["M9", 444.000, 70.000], ["M9", 444.000, 110.000], ["M9", 444.000, 150.000], ["M9", 444.000, 190.000], ["M9", 444.000, 230.000], ["M9", 444.000, 270.000], ["M9", 484.000, 30.000], ["M9", 484.000, 70.000], ["M9", 484.000, 110.000], ["M9", 484.000, 150.000], ["M9", 484.000, 190.000], ["M9", 484.000, 230.000], ["M9", 484.000, 270.000], ["M9", 524.000, 30.000], ["M9", 524.000, 70.000], ["M9", 524.000, 110.000], ["M9", 524.000, 150.000], ["M9", 524.000, 190.000], ["M9", 524.000, 230.000], ["M9", 524.000, 270.000], ["M9", 564.000, 30.000], ["M9", 564.000, 70.000], ["M9", 564.000, 110.000], ["M9", 564.000, 150.000], ["M9", 564.000, 190.000], ["M9", 564.000, 230.000], ["M9", 564.000, 270.000], ["M9", 604.000, 30.000], ["M9", 604.000, 70.000], ["M9", 604.000, 110.000], ["M9", 604.000, 150.000], ["M9", 604.000, 190.000], ["M9", 604.000, 230.000], ["M9", 604.000, 270.000], ["M9", 644.000, 30.000], ["M9", 644.000, 70.000], ["M9", 644.000, 110.000], ["M9", 644.000, 150.000], ["M9", 644.000, 190.000], ["M9", 644.000, 230.000], ["M9", 644.000, 270.000], ["M9", 684.000, 30.000], ["M9", 684.000, 70.000], ["M9", 684.000, 110.000], ["M9", 684.000, 150.000], ["M9", 684.000, 190.000], ["M9", 684.000, 230.000], ["M9", 684.000, 270.000], ["M9", 724.000, 30.000], ["M9", 724.000, 70.000], ["M9", 724.000, 110.000], ["M9", 724.000, 150.000], ["M9", 724.000, 190.000], ["M9", 724.000, 230.000], ["M9", 724.000, 270.000]]
