# Supply feed points at the bump sites, written by flow/12_final.tcl
[power]
sources.VDD = [["M9", 15.000, 15.000], ["M9", 15.000, 45.000], ["M9", 15.000, 75.000], ["M9", 15.000, 105.000], ["M9", 15.000, 135.000], ["M9", 15.000, 165.000], ["M9", 45.000, 15.000], ["M9", 45.000, 45.000], ["M9", 45.000, 75.000], ["M9", 45.000, 105.000], ["M9", 45.000, 135.000], ["M9", 45.000, 165.000], ["M9", 75.000, 15.000], ["M9", 75.000, 45.000], ["M9", 75.000, 75.000], ["M9", 75.000, 105.000], ["M9", 75.000, 135.000], ["M9", 75.000, 165.000], ["M9", 105.000, 15.000], ["M9", 105.000, 45.000], ["M9", 105.000, 75.000], ["M9", 105.000, 105.000], ["M9", 105.000, 135.000], ["M9", 105.000, 165.000], ["M9", 135.000, 15.000], ["M9", 135.000, 45.000], ["M9", 135.000, 75.000], ["M9", 135.000, 105.000], ["M9", 135.000, 135.000], ["M9", 135.000, 165.000], ["M9", 165.000, 15.000], ["M9", 165.000, 45.000], ["M9", 165.000, 75.000], ["M9", 165.000, 105.000], ["M9", 165.000, 135.000], ["M9", 165.000, 165.000], ["M9", 195.000, 15.000], ["M9", 195.000, 45.000], ["M9", 195.000, 75.000], ["M9", 195.000, 105.000], ["M9", 195.000, 135.000], ["M9", 195.000, 165.000], ["M9", 225.000, 15.000], ["M9", 225.000, 45.000], ["M9", 225.000, 75.000], ["M9", 225.000, 105.000], ["M9", 225.000, 135.000], ["M9", 225.000, 165.000], ["M9", 255.000, 15.000], ["M9", 255.000, 45.000], ["M9", 255.000, 75.000], ["M9", 255.000, 105.000], ["M9", 255.000, 135.000], ["M9", 255.000, 165.000], ["M9", 285.000, 15.000], ["M9", 285.000, 45.000], ["M9", 285.000, 75.000], ["M9", 285.000, 105.000], ["M9", 285.000, 135.000], ["M9", 285.000, 165.000]]
sources.VSS = [["M9", 30.000, 30.000], ["M9", 30.000, 60.000], ["M9", 30.000, 90.000], ["M9", 30.000, 120.000], ["M9", 30.000, 150.000], ["M9", 30.000, 180.000], ["M9", 60.000, 30.000], ["M9", 60.000, 60.000], ["M9", 60.000, 90.000], ["M9", 60.000, 120.000], ["M9", 60.000, 150.000], ["M9", 60.000, 180.000], ["M9", 90.000, 30.000], ["M9", 90.000, 60.000], ["M9", 90.000, 90.000], ["M9", 90.000, 120.000], ["M9", 90.000, 150.000], ["M9", 90.000, 180.000], ["M9", 120.000, 30.000], ["M9", 120.000, 60.000], ["M9", 120.000, 90.000], ["M9", 120.000, 120.000], ["M9", 120.000, 150.000], ["M9", 120.000, 180.000], ["M9", 150.000, 30.000], ["M9", 150.000, 60.000], ["M9", 150.000, 90.000], ["M9", 150.000, 120.000], ["M9", 150.000, 150.000], ["M9", 150.000, 180.000], ["M9", 180.000, 30.000], ["M9", 180.000, 60.000], ["M9", 180.000, 90.000], ["M9", 180.000, 120.000], ["M9", 180.000, 150.000], ["M9", 180.000, 180.000], ["M9", 210.000, 30.000], ["M9", 210.000, 60.000], ["M9", 210.000, 90.000], ["M9", 210.000, 120.000], ["M9", 210.000, 150.000], ["M9", 210.000, 180.000], ["M9", 240.000, 30.000], ["M9", 240.000, 60.000], ["M9", 240.000, 90.000], ["M9", 240.000, 120.000], ["M9", 240.000, 150.000], ["M9", 240.000, 180.000], ["M9", 270.000, 30.000], ["M9", 270.000, 60.000], ["M9", 270.000, 90.000], ["M9", 270.000, 120.000], ["M9", 270.000, 150.000], ["M9", 270.000, 180.000], ["M9", 300.000, 30.000], ["M9", 300.000, 60.000], ["M9", 300.000, 90.000], ["M9", 300.000, 120.000], ["M9", 300.000, 150.000], ["M9", 300.000, 180.000]]
