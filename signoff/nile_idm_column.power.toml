# Supply feed points at the bump sites, written by flow/12_final.tcl
[power]
sources.VDD = [["M9", 15.000, 24.500], ["M9", 15.000, 54.500], ["M9", 15.000, 84.500], ["M9", 15.000, 114.500], ["M9", 15.000, 144.500], ["M9", 15.000, 174.500], ["M9", 15.000, 204.500], ["M9", 15.000, 234.500], ["M9", 15.000, 264.500], ["M9", 15.000, 294.500], ["M9", 15.000, 324.500], ["M9", 15.000, 354.500], ["M9", 45.000, 24.500], ["M9", 45.000, 54.500], ["M9", 45.000, 84.500], ["M9", 45.000, 114.500], ["M9", 45.000, 144.500], ["M9", 45.000, 174.500], ["M9", 45.000, 204.500], ["M9", 45.000, 234.500], ["M9", 45.000, 264.500], ["M9", 45.000, 294.500], ["M9", 45.000, 324.500], ["M9", 45.000, 354.500], ["M9", 75.000, 24.500], ["M9", 75.000, 54.500], ["M9", 75.000, 84.500], ["M9", 75.000, 114.500], ["M9", 75.000, 144.500], ["M9", 75.000, 174.500], ["M9", 75.000, 204.500], ["M9", 75.000, 234.500], ["M9", 75.000, 264.500], ["M9", 75.000, 294.500], ["M9", 75.000, 324.500], ["M9", 75.000, 354.500], ["M9", 105.000, 24.500], ["M9", 105.000, 54.500], ["M9", 105.000, 84.500], ["M9", 105.000, 114.500], ["M9", 105.000, 144.500], ["M9", 105.000, 174.500], ["M9", 105.000, 204.500], ["M9", 105.000, 234.500], ["M9", 105.000, 264.500], ["M9", 105.000, 294.500], ["M9", 105.000, 324.500], ["M9", 105.000, 354.500], ["M9", 135.000, 24.500], ["M9", 135.000, 54.500], ["M9", 135.000, 84.500], ["M9", 135.000, 114.500], ["M9", 135.000, 144.500], ["M9", 135.000, 174.500], ["M9", 135.000, 204.500], ["M9", 135.000, 234.500], ["M9", 135.000, 264.500], ["M9", 135.000, 294.500], ["M9", 135.000, 324.500], ["M9", 135.000, 354.500]]
sources.VSS = [["M9", 30.000, 9.500], ["M9", 30.000, 39.500], ["M9", 30.000, 69.500], ["M9", 30.000, 99.500], ["M9", 30.000, 129.500], ["M9", 30.000, 159.500], ["M9", 30.000, 189.500], ["M9", 30.000, 219.500], ["M9", 30.000, 249.500], ["M9", 30.000, 279.500], ["M9", 30.000, 309.500], ["M9", 30.000, 339.500], ["M9", 30.000, 369.500], ["M9", 60.000, 9.500], ["M9", 60.000, 39.500], ["M9", 60.000, 69.500], ["M9", 60.000, 99.500], ["M9", 60.000, 129.500], ["M9", 60.000, 159.500], ["M9", 60.000, 189.500], ["M9", 60.000, 219.500], ["M9", 60.000, 249.500], ["M9", 60.000, 279.500], ["M9", 60.000, 309.500], ["M9", 60.000, 339.500], ["M9", 60.000, 369.500], ["M9", 90.000, 9.500], ["M9", 90.000, 39.500], ["M9", 90.000, 69.500], ["M9", 90.000, 99.500], ["M9", 90.000, 129.500], ["M9", 90.000, 159.500], ["M9", 90.000, 189.500], ["M9", 90.000, 219.500], ["M9", 90.000, 249.500], ["M9", 90.000, 279.500], ["M9", 90.000, 309.500], ["M9", 90.000, 339.500], ["M9", 90.000, 369.500], ["M9", 120.000, 9.500], ["M9", 120.000, 39.500], ["M9", 120.000, 69.500], ["M9", 120.000, 99.500], ["M9", 120.000, 129.500], ["M9", 120.000, 159.500], ["M9", 120.000, 189.500], ["M9", 120.000, 219.500], ["M9", 120.000, 249.500], ["M9", 120.000, 279.500], ["M9", 120.000, 309.500], ["M9", 120.000, 339.500], ["M9", 120.000, 369.500], ["M9", 150.000, 9.500], ["M9", 150.000, 39.500], ["M9", 150.000, 69.500], ["M9", 150.000, 99.500], ["M9", 150.000, 129.500], ["M9", 150.000, 159.500], ["M9", 150.000, 189.500], ["M9", 150.000, 219.500], ["M9", 150.000, 249.500], ["M9", 150.000, 279.500], ["M9", 150.000, 309.500], ["M9", 150.000, 339.500], ["M9", 150.000, 369.500]]
