# made by scripts/power_sources.py from build/flow/8_final.def; do not edit
# feed points where the chip's TopMetal2 straps, every 100 um, cross the block's TopMetal1 straps
[power]
sources.VDD = [["TopMetal1", 2349.64, 50.00], ["TopMetal1", 2349.64, 150.00], ["TopMetal1", 2349.64, 250.00], ["TopMetal1", 2349.64, 350.00], ["TopMetal1", 2349.64, 450.00], ["TopMetal1", 2349.64, 550.00], ["TopMetal1", 2349.64, 650.00], ["TopMetal1", 2349.64, 750.00], ["TopMetal1", 2349.64, 850.00], ["TopMetal1", 2349.64, 950.00], ["TopMetal1", 2349.64, 1050.00], ["TopMetal1", 2349.64, 1150.00], ["TopMetal1", 2349.64, 1250.00], ["TopMetal1", 2349.64, 1350.00], ["TopMetal1", 2349.64, 1450.00], ["TopMetal1", 2274.04, 50.00], ["TopMetal1", 2274.04, 150.00], ["TopMetal1", 2274.04, 250.00], ["TopMetal1", 2274.04, 350.00], ["TopMetal1", 2274.04, 450.00], ["TopMetal1", 2274.04, 550.00], ["TopMetal1", 2274.04, 650.00], ["TopMetal1", 2274.04, 750.00], ["TopMetal1", 2274.04, 850.00], ["TopMetal1", 2274.04, 950.00], ["TopMetal1", 2274.04, 1050.00], ["TopMetal1", 2274.04, 1150.00], ["TopMetal1", 2274.04, 1250.00], ["TopMetal1", 2274.04, 1350.00], ["TopMetal1", 2274.04, 1450.00], ["TopMetal1", 2198.44, 50.00], ["TopMetal1", 2198.44, 150.00], ["TopMetal1", 2198.44, 250.00], ["TopMetal1", 2198.44, 350.00], ["TopMetal1", 2198.44, 450.00], ["TopMetal1", 2198.44, 550.00], ["TopMetal1", 2198.44, 650.00], ["TopMetal1", 2198.44, 750.00], ["TopMetal1", 2198.44, 850.00], ["TopMetal1", 2198.44, 950.00], ["TopMetal1", 2198.44, 1050.00], ["TopMetal1", 2198.44, 1150.00], ["TopMetal1", 2198.44, 1250.00], ["TopMetal1", 2198.44, 1350.00], ["TopMetal1", 2198.44, 1450.00], ["TopMetal1", 2122.84, 50.00], ["TopMetal1", 2122.84, 150.00], ["TopMetal1", 2122.84, 250.00], ["TopMetal1", 2122.84, 350.00], ["TopMetal1", 2122.84, 450.00], ["TopMetal1", 2122.84, 550.00], ["TopMetal1", 2122.84, 650.00], ["TopMetal1", 2122.84, 750.00], ["TopMetal1", 2122.84, 850.00], ["TopMetal1", 2122.84, 950.00], ["TopMetal1", 2122.84, 1050.00], ["TopMetal1", 2122.84, 1150.00], ["TopMetal1", 2122.84, 1250.00], ["TopMetal1", 2122.84, 1350.00], ["TopMetal1", 2122.84, 1450.00], ["TopMetal1", 2047.24, 50.00], ["TopMetal1", 2047.24, 150.00], ["TopMetal1", 2047.24, 250.00], ["TopMetal1", 2047.24, 350.00], ["TopMetal1", 2047.24, 450.00], ["TopMetal1", 2047.24, 550.00], ["TopMetal1", 2047.24, 650.00], ["TopMetal1", 2047.24, 750.00], ["TopMetal1", 2047.24, 850.00], ["TopMetal1", 2047.24, 950.00], ["TopMetal1", 2047.24, 1050.00], ["TopMetal1", 2047.24, 1150.00], ["TopMetal1", 2047.24, 1250.00], ["TopMetal1", 2047.24, 1350.00], ["TopMetal1", 2047.24, 1450.00], ["TopMetal1", 1971.64, 50.00], ["TopMetal1", 1971.64, 150.00], ["TopMetal1", 1971.64, 250.00], ["TopMetal1", 1971.64, 350.00], ["TopMetal1", 1971.64, 450.00], ["TopMetal1", 1971.64, 550.00], ["TopMetal1", 1971.64, 650.00], ["TopMetal1", 1971.64, 750.00], ["TopMetal1", 1971.64, 850.00], ["TopMetal1", 1971.64, 950.00], ["TopMetal1", 1971.64, 1050.00], ["TopMetal1", 1971.64, 1150.00], ["TopMetal1", 1971.64, 1250.00], ["TopMetal1", 1971.64, 1350.00], ["TopMetal1", 1971.64, 1450.00], ["TopMetal1", 1896.04, 50.00], ["TopMetal1", 1896.04, 150.00], ["TopMetal1", 1896.04, 250.00], ["TopMetal1", 1896.04, 350.00], ["TopMetal1", 1896.04, 450.00], ["TopMetal1", 1896.04, 550.00], ["TopMetal1", 1896.04, 650.00], ["TopMetal1", 1896.04, 750.00], ["TopMetal1", 1896.04, 850.00], ["TopMetal1", 1896.04, 950.00], ["TopMetal1", 1896.04, 1050.00], ["TopMetal1", 1896.04, 1150.00], ["TopMetal1", 1896.04, 1250.00], ["TopMetal1", 1896.04, 1350.00], ["TopMetal1", 1896.04, 1450.00], ["TopMetal1", 1820.44, 50.00], ["TopMetal1", 1820.44, 150.00], ["TopMetal1", 1820.44, 250.00], ["TopMetal1", 1820.44, 350.00], ["TopMetal1", 1820.44, 450.00], ["TopMetal1", 1820.44, 550.00], ["TopMetal1", 1820.44, 650.00], ["TopMetal1", 1820.44, 750.00], ["TopMetal1", 1820.44, 850.00], ["TopMetal1", 1820.44, 950.00], ["TopMetal1", 1820.44, 1050.00], ["TopMetal1", 1820.44, 1150.00], ["TopMetal1", 1820.44, 1250.00], ["TopMetal1", 1820.44, 1350.00], ["TopMetal1", 1820.44, 1450.00], ["TopMetal1", 1744.84, 50.00], ["TopMetal1", 1744.84, 150.00], ["TopMetal1", 1744.84, 250.00], ["TopMetal1", 1744.84, 350.00], ["TopMetal1", 1744.84, 450.00], ["TopMetal1", 1744.84, 550.00], ["TopMetal1", 1744.84, 650.00], ["TopMetal1", 1744.84, 750.00], ["TopMetal1", 1744.84, 850.00], ["TopMetal1", 1744.84, 950.00], ["TopMetal1", 1744.84, 1050.00], ["TopMetal1", 1744.84, 1150.00], ["TopMetal1", 1744.84, 1250.00], ["TopMetal1", 1744.84, 1350.00], ["TopMetal1", 1744.84, 1450.00], ["TopMetal1", 1669.24, 50.00], ["TopMetal1", 1669.24, 150.00], ["TopMetal1", 1669.24, 250.00], ["TopMetal1", 1669.24, 350.00], ["TopMetal1", 1669.24, 450.00], ["TopMetal1", 1669.24, 550.00], ["TopMetal1", 1669.24, 650.00], ["TopMetal1", 1669.24, 750.00], ["TopMetal1", 1669.24, 850.00], ["TopMetal1", 1669.24, 950.00], ["TopMetal1", 1669.24, 1050.00], ["TopMetal1", 1669.24, 1150.00], ["TopMetal1", 1669.24, 1250.00], ["TopMetal1", 1669.24, 1350.00], ["TopMetal1", 1669.24, 1450.00], ["TopMetal1", 1593.64, 50.00], ["TopMetal1", 1593.64, 150.00], ["TopMetal1", 1593.64, 250.00], ["TopMetal1", 1593.64, 350.00], ["TopMetal1", 1593.64, 450.00], ["TopMetal1", 1593.64, 550.00], ["TopMetal1", 1593.64, 650.00], ["TopMetal1", 1593.64, 750.00], ["TopMetal1", 1593.64, 850.00], ["TopMetal1", 1593.64, 950.00], ["TopMetal1", 1593.64, 1050.00], ["TopMetal1", 1593.64, 1150.00], ["TopMetal1", 1593.64, 1250.00], ["TopMetal1", 1593.64, 1350.00], ["TopMetal1", 1593.64, 1450.00], ["TopMetal1", 1518.04, 50.00], ["TopMetal1", 1518.04, 150.00], ["TopMetal1", 1518.04, 250.00], ["TopMetal1", 1518.04, 350.00], ["TopMetal1", 1518.04, 450.00], ["TopMetal1", 1518.04, 550.00], ["TopMetal1", 1518.04, 650.00], ["TopMetal1", 1518.04, 750.00], ["TopMetal1", 1518.04, 850.00], ["TopMetal1", 1518.04, 950.00], ["TopMetal1", 1518.04, 1050.00], ["TopMetal1", 1518.04, 1150.00], ["TopMetal1", 1518.04, 1250.00], ["TopMetal1", 1518.04, 1350.00], ["TopMetal1", 1518.04, 1450.00], ["TopMetal1", 1442.44, 50.00], ["TopMetal1", 1442.44, 150.00], ["TopMetal1", 1442.44, 250.00], ["TopMetal1", 1442.44, 350.00], ["TopMetal1", 1442.44, 450.00], ["TopMetal1", 1442.44, 550.00], ["TopMetal1", 1442.44, 650.00], ["TopMetal1", 1442.44, 750.00], ["TopMetal1", 1442.44, 850.00], ["TopMetal1", 1442.44, 950.00], ["TopMetal1", 1442.44, 1050.00], ["TopMetal1", 1442.44, 1150.00], ["TopMetal1", 1442.44, 1250.00], ["TopMetal1", 1442.44, 1350.00], ["TopMetal1", 1442.44, 1450.00], ["TopMetal1", 1366.84, 50.00], ["TopMetal1", 1366.84, 150.00], ["TopMetal1", 1366.84, 250.00], ["TopMetal1", 1366.84, 350.00], ["TopMetal1", 1366.84, 450.00], ["TopMetal1", 1366.84, 550.00], ["TopMetal1", 1366.84, 650.00], ["TopMetal1", 1366.84, 750.00], ["TopMetal1", 1366.84, 850.00], ["TopMetal1", 1366.84, 950.00], ["TopMetal1", 1366.84, 1050.00], ["TopMetal1", 1366.84, 1150.00], ["TopMetal1", 1366.84, 1250.00], ["TopMetal1", 1366.84, 1350.00], ["TopMetal1", 1366.84, 1450.00], ["TopMetal1", 1291.24, 50.00], ["TopMetal1", 1291.24, 150.00], ["TopMetal1", 1291.24, 250.00], ["TopMetal1", 1291.24, 350.00], ["TopMetal1", 1291.24, 450.00], ["TopMetal1", 1291.24, 550.00], ["TopMetal1", 1291.24, 650.00], ["TopMetal1", 1291.24, 750.00], ["TopMetal1", 1291.24, 850.00], ["TopMetal1", 1291.24, 950.00], ["TopMetal1", 1291.24, 1050.00], ["TopMetal1", 1291.24, 1150.00], ["TopMetal1", 1291.24, 1250.00], ["TopMetal1", 1291.24, 1350.00], ["TopMetal1", 1291.24, 1450.00], ["TopMetal1", 1215.64, 50.00], ["TopMetal1", 1215.64, 150.00], ["TopMetal1", 1215.64, 250.00], ["TopMetal1", 1215.64, 350.00], ["TopMetal1", 1215.64, 450.00], ["TopMetal1", 1215.64, 550.00], ["TopMetal1", 1215.64, 650.00], ["TopMetal1", 1215.64, 750.00], ["TopMetal1", 1215.64, 850.00], ["TopMetal1", 1215.64, 950.00], ["TopMetal1", 1215.64, 1050.00], ["TopMetal1", 1215.64, 1150.00], ["TopMetal1", 1215.64, 1250.00], ["TopMetal1", 1215.64, 1350.00], ["TopMetal1", 1215.64, 1450.00], ["TopMetal1", 1140.04, 50.00], ["TopMetal1", 1140.04, 150.00], ["TopMetal1", 1140.04, 250.00], ["TopMetal1", 1140.04, 350.00], ["TopMetal1", 1140.04, 450.00], ["TopMetal1", 1140.04, 550.00], ["TopMetal1", 1140.04, 650.00], ["TopMetal1", 1140.04, 750.00], ["TopMetal1", 1140.04, 850.00], ["TopMetal1", 1140.04, 950.00], ["TopMetal1", 1140.04, 1050.00], ["TopMetal1", 1140.04, 1150.00], ["TopMetal1", 1140.04, 1250.00], ["TopMetal1", 1140.04, 1350.00], ["TopMetal1", 1140.04, 1450.00], ["TopMetal1", 1064.44, 50.00], ["TopMetal1", 1064.44, 150.00], ["TopMetal1", 1064.44, 250.00], ["TopMetal1", 1064.44, 350.00], ["TopMetal1", 1064.44, 450.00], ["TopMetal1", 1064.44, 550.00], ["TopMetal1", 1064.44, 650.00], ["TopMetal1", 1064.44, 750.00], ["TopMetal1", 1064.44, 850.00], ["TopMetal1", 1064.44, 950.00], ["TopMetal1", 1064.44, 1050.00], ["TopMetal1", 1064.44, 1150.00], ["TopMetal1", 1064.44, 1250.00], ["TopMetal1", 1064.44, 1350.00], ["TopMetal1", 1064.44, 1450.00], ["TopMetal1", 988.84, 50.00], ["TopMetal1", 988.84, 150.00], ["TopMetal1", 988.84, 250.00], ["TopMetal1", 988.84, 350.00], ["TopMetal1", 988.84, 450.00], ["TopMetal1", 988.84, 550.00], ["TopMetal1", 988.84, 650.00], ["TopMetal1", 988.84, 750.00], ["TopMetal1", 988.84, 850.00], ["TopMetal1", 988.84, 950.00], ["TopMetal1", 988.84, 1050.00], ["TopMetal1", 988.84, 1150.00], ["TopMetal1", 988.84, 1250.00], ["TopMetal1", 988.84, 1350.00], ["TopMetal1", 988.84, 1450.00], ["TopMetal1", 913.24, 50.00], ["TopMetal1", 913.24, 150.00], ["TopMetal1", 913.24, 250.00], ["TopMetal1", 913.24, 350.00], ["TopMetal1", 913.24, 450.00], ["TopMetal1", 913.24, 550.00], ["TopMetal1", 913.24, 650.00], ["TopMetal1", 913.24, 750.00], ["TopMetal1", 913.24, 850.00], ["TopMetal1", 913.24, 950.00], ["TopMetal1", 913.24, 1050.00], ["TopMetal1", 913.24, 1150.00], ["TopMetal1", 913.24, 1250.00], ["TopMetal1", 913.24, 1350.00], ["TopMetal1", 913.24, 1450.00], ["TopMetal1", 837.64, 50.00], ["TopMetal1", 837.64, 150.00], ["TopMetal1", 837.64, 250.00], ["TopMetal1", 837.64, 350.00], ["TopMetal1", 837.64, 450.00], ["TopMetal1", 837.64, 550.00], ["TopMetal1", 837.64, 650.00], ["TopMetal1", 837.64, 750.00], ["TopMetal1", 837.64, 850.00], ["TopMetal1", 837.64, 950.00], ["TopMetal1", 837.64, 1050.00], ["TopMetal1", 837.64, 1150.00], ["TopMetal1", 837.64, 1250.00], ["TopMetal1", 837.64, 1350.00], ["TopMetal1", 837.64, 1450.00], ["TopMetal1", 762.04, 50.00], ["TopMetal1", 762.04, 150.00], ["TopMetal1", 762.04, 250.00], ["TopMetal1", 762.04, 350.00], ["TopMetal1", 762.04, 450.00], ["TopMetal1", 762.04, 550.00], ["TopMetal1", 762.04, 650.00], ["TopMetal1", 762.04, 750.00], ["TopMetal1", 762.04, 850.00], ["TopMetal1", 762.04, 950.00], ["TopMetal1", 762.04, 1050.00], ["TopMetal1", 762.04, 1150.00], ["TopMetal1", 762.04, 1250.00], ["TopMetal1", 762.04, 1350.00], ["TopMetal1", 762.04, 1450.00], ["TopMetal1", 686.44, 50.00], ["TopMetal1", 686.44, 150.00], ["TopMetal1", 686.44, 250.00], ["TopMetal1", 686.44, 350.00], ["TopMetal1", 686.44, 450.00], ["TopMetal1", 686.44, 550.00], ["TopMetal1", 686.44, 650.00], ["TopMetal1", 686.44, 750.00], ["TopMetal1", 686.44, 850.00], ["TopMetal1", 686.44, 950.00], ["TopMetal1", 686.44, 1050.00], ["TopMetal1", 686.44, 1150.00], ["TopMetal1", 686.44, 1250.00], ["TopMetal1", 686.44, 1350.00], ["TopMetal1", 686.44, 1450.00], ["TopMetal1", 610.84, 50.00], ["TopMetal1", 610.84, 150.00], ["TopMetal1", 610.84, 250.00], ["TopMetal1", 610.84, 350.00], ["TopMetal1", 610.84, 450.00], ["TopMetal1", 610.84, 550.00], ["TopMetal1", 610.84, 650.00], ["TopMetal1", 610.84, 750.00], ["TopMetal1", 610.84, 850.00], ["TopMetal1", 610.84, 950.00], ["TopMetal1", 610.84, 1050.00], ["TopMetal1", 610.84, 1150.00], ["TopMetal1", 610.84, 1250.00], ["TopMetal1", 610.84, 1350.00], ["TopMetal1", 610.84, 1450.00], ["TopMetal1", 535.24, 50.00], ["TopMetal1", 535.24, 150.00], ["TopMetal1", 535.24, 250.00], ["TopMetal1", 535.24, 350.00], ["TopMetal1", 535.24, 450.00], ["TopMetal1", 535.24, 550.00], ["TopMetal1", 535.24, 650.00], ["TopMetal1", 535.24, 750.00], ["TopMetal1", 535.24, 850.00], ["TopMetal1", 535.24, 950.00], ["TopMetal1", 535.24, 1050.00], ["TopMetal1", 535.24, 1150.00], ["TopMetal1", 535.24, 1250.00], ["TopMetal1", 535.24, 1350.00], ["TopMetal1", 535.24, 1450.00], ["TopMetal1", 459.64, 50.00], ["TopMetal1", 459.64, 150.00], ["TopMetal1", 459.64, 250.00], ["TopMetal1", 459.64, 350.00], ["TopMetal1", 459.64, 450.00], ["TopMetal1", 459.64, 550.00], ["TopMetal1", 459.64, 650.00], ["TopMetal1", 459.64, 750.00], ["TopMetal1", 459.64, 850.00], ["TopMetal1", 459.64, 950.00], ["TopMetal1", 459.64, 1050.00], ["TopMetal1", 459.64, 1150.00], ["TopMetal1", 459.64, 1250.00], ["TopMetal1", 459.64, 1350.00], ["TopMetal1", 459.64, 1450.00], ["TopMetal1", 384.04, 50.00], ["TopMetal1", 384.04, 150.00], ["TopMetal1", 384.04, 250.00], ["TopMetal1", 384.04, 350.00], ["TopMetal1", 384.04, 450.00], ["TopMetal1", 384.04, 550.00], ["TopMetal1", 384.04, 650.00], ["TopMetal1", 384.04, 750.00], ["TopMetal1", 384.04, 850.00], ["TopMetal1", 384.04, 950.00], ["TopMetal1", 384.04, 1050.00], ["TopMetal1", 384.04, 1150.00], ["TopMetal1", 384.04, 1250.00], ["TopMetal1", 384.04, 1350.00], ["TopMetal1", 384.04, 1450.00], ["TopMetal1", 308.44, 50.00], ["TopMetal1", 308.44, 150.00], ["TopMetal1", 308.44, 250.00], ["TopMetal1", 308.44, 350.00], ["TopMetal1", 308.44, 450.00], ["TopMetal1", 308.44, 550.00], ["TopMetal1", 308.44, 650.00], ["TopMetal1", 308.44, 750.00], ["TopMetal1", 308.44, 850.00], ["TopMetal1", 308.44, 950.00], ["TopMetal1", 308.44, 1050.00], ["TopMetal1", 308.44, 1150.00], ["TopMetal1", 308.44, 1250.00], ["TopMetal1", 308.44, 1350.00], ["TopMetal1", 308.44, 1450.00], ["TopMetal1", 232.84, 50.00], ["TopMetal1", 232.84, 150.00], ["TopMetal1", 232.84, 250.00], ["TopMetal1", 232.84, 350.00], ["TopMetal1", 232.84, 450.00], ["TopMetal1", 232.84, 550.00], ["TopMetal1", 232.84, 650.00], ["TopMetal1", 232.84, 750.00], ["TopMetal1", 232.84, 850.00], ["TopMetal1", 232.84, 950.00], ["TopMetal1", 232.84, 1050.00], ["TopMetal1", 232.84, 1150.00], ["TopMetal1", 232.84, 1250.00], ["TopMetal1", 232.84, 1350.00], ["TopMetal1", 232.84, 1450.00], ["TopMetal1", 157.24, 50.00], ["TopMetal1", 157.24, 150.00], ["TopMetal1", 157.24, 250.00], ["TopMetal1", 157.24, 350.00], ["TopMetal1", 157.24, 450.00], ["TopMetal1", 157.24, 550.00], ["TopMetal1", 157.24, 650.00], ["TopMetal1", 157.24, 750.00], ["TopMetal1", 157.24, 850.00], ["TopMetal1", 157.24, 950.00], ["TopMetal1", 157.24, 1050.00], ["TopMetal1", 157.24, 1150.00], ["TopMetal1", 157.24, 1250.00], ["TopMetal1", 157.24, 1350.00], ["TopMetal1", 157.24, 1450.00], ["TopMetal1", 81.64, 50.00], ["TopMetal1", 81.64, 150.00], ["TopMetal1", 81.64, 250.00], ["TopMetal1", 81.64, 350.00], ["TopMetal1", 81.64, 450.00], ["TopMetal1", 81.64, 550.00], ["TopMetal1", 81.64, 650.00], ["TopMetal1", 81.64, 750.00], ["TopMetal1", 81.64, 850.00], ["TopMetal1", 81.64, 950.00], ["TopMetal1", 81.64, 1050.00], ["TopMetal1", 81.64, 1150.00], ["TopMetal1", 81.64, 1250.00], ["TopMetal1", 81.64, 1350.00], ["TopMetal1", 81.64, 1450.00]]
sources.VSS = [["TopMetal1", 2311.84, 50.00], ["TopMetal1", 2311.84, 150.00], ["TopMetal1", 2311.84, 250.00], ["TopMetal1", 2311.84, 350.00], ["TopMetal1", 2311.84, 450.00], ["TopMetal1", 2311.84, 550.00], ["TopMetal1", 2311.84, 650.00], ["TopMetal1", 2311.84, 750.00], ["TopMetal1", 2311.84, 850.00], ["TopMetal1", 2311.84, 950.00], ["TopMetal1", 2311.84, 1050.00], ["TopMetal1", 2311.84, 1150.00], ["TopMetal1", 2311.84, 1250.00], ["TopMetal1", 2311.84, 1350.00], ["TopMetal1", 2311.84, 1450.00], ["TopMetal1", 2236.24, 50.00], ["TopMetal1", 2236.24, 150.00], ["TopMetal1", 2236.24, 250.00], ["TopMetal1", 2236.24, 350.00], ["TopMetal1", 2236.24, 450.00], ["TopMetal1", 2236.24, 550.00], ["TopMetal1", 2236.24, 650.00], ["TopMetal1", 2236.24, 750.00], ["TopMetal1", 2236.24, 850.00], ["TopMetal1", 2236.24, 950.00], ["TopMetal1", 2236.24, 1050.00], ["TopMetal1", 2236.24, 1150.00], ["TopMetal1", 2236.24, 1250.00], ["TopMetal1", 2236.24, 1350.00], ["TopMetal1", 2236.24, 1450.00], ["TopMetal1", 2160.64, 50.00], ["TopMetal1", 2160.64, 150.00], ["TopMetal1", 2160.64, 250.00], ["TopMetal1", 2160.64, 350.00], ["TopMetal1", 2160.64, 450.00], ["TopMetal1", 2160.64, 550.00], ["TopMetal1", 2160.64, 650.00], ["TopMetal1", 2160.64, 750.00], ["TopMetal1", 2160.64, 850.00], ["TopMetal1", 2160.64, 950.00], ["TopMetal1", 2160.64, 1050.00], ["TopMetal1", 2160.64, 1150.00], ["TopMetal1", 2160.64, 1250.00], ["TopMetal1", 2160.64, 1350.00], ["TopMetal1", 2160.64, 1450.00], ["TopMetal1", 2085.04, 50.00], ["TopMetal1", 2085.04, 150.00], ["TopMetal1", 2085.04, 250.00], ["TopMetal1", 2085.04, 350.00], ["TopMetal1", 2085.04, 450.00], ["TopMetal1", 2085.04, 550.00], ["TopMetal1", 2085.04, 650.00], ["TopMetal1", 2085.04, 750.00], ["TopMetal1", 2085.04, 850.00], ["TopMetal1", 2085.04, 950.00], ["TopMetal1", 2085.04, 1050.00], ["TopMetal1", 2085.04, 1150.00], ["TopMetal1", 2085.04, 1250.00], ["TopMetal1", 2085.04, 1350.00], ["TopMetal1", 2085.04, 1450.00], ["TopMetal1", 2009.44, 50.00], ["TopMetal1", 2009.44, 150.00], ["TopMetal1", 2009.44, 250.00], ["TopMetal1", 2009.44, 350.00], ["TopMetal1", 2009.44, 450.00], ["TopMetal1", 2009.44, 550.00], ["TopMetal1", 2009.44, 650.00], ["TopMetal1", 2009.44, 750.00], ["TopMetal1", 2009.44, 850.00], ["TopMetal1", 2009.44, 950.00], ["TopMetal1", 2009.44, 1050.00], ["TopMetal1", 2009.44, 1150.00], ["TopMetal1", 2009.44, 1250.00], ["TopMetal1", 2009.44, 1350.00], ["TopMetal1", 2009.44, 1450.00], ["TopMetal1", 1933.84, 50.00], ["TopMetal1", 1933.84, 150.00], ["TopMetal1", 1933.84, 250.00], ["TopMetal1", 1933.84, 350.00], ["TopMetal1", 1933.84, 450.00], ["TopMetal1", 1933.84, 550.00], ["TopMetal1", 1933.84, 650.00], ["TopMetal1", 1933.84, 750.00], ["TopMetal1", 1933.84, 850.00], ["TopMetal1", 1933.84, 950.00], ["TopMetal1", 1933.84, 1050.00], ["TopMetal1", 1933.84, 1150.00], ["TopMetal1", 1933.84, 1250.00], ["TopMetal1", 1933.84, 1350.00], ["TopMetal1", 1933.84, 1450.00], ["TopMetal1", 1858.24, 50.00], ["TopMetal1", 1858.24, 150.00], ["TopMetal1", 1858.24, 250.00], ["TopMetal1", 1858.24, 350.00], ["TopMetal1", 1858.24, 450.00], ["TopMetal1", 1858.24, 550.00], ["TopMetal1", 1858.24, 650.00], ["TopMetal1", 1858.24, 750.00], ["TopMetal1", 1858.24, 850.00], ["TopMetal1", 1858.24, 950.00], ["TopMetal1", 1858.24, 1050.00], ["TopMetal1", 1858.24, 1150.00], ["TopMetal1", 1858.24, 1250.00], ["TopMetal1", 1858.24, 1350.00], ["TopMetal1", 1858.24, 1450.00], ["TopMetal1", 1782.64, 50.00], ["TopMetal1", 1782.64, 150.00], ["TopMetal1", 1782.64, 250.00], ["TopMetal1", 1782.64, 350.00], ["TopMetal1", 1782.64, 450.00], ["TopMetal1", 1782.64, 550.00], ["TopMetal1", 1782.64, 650.00], ["TopMetal1", 1782.64, 750.00], ["TopMetal1", 1782.64, 850.00], ["TopMetal1", 1782.64, 950.00], ["TopMetal1", 1782.64, 1050.00], ["TopMetal1", 1782.64, 1150.00], ["TopMetal1", 1782.64, 1250.00], ["TopMetal1", 1782.64, 1350.00], ["TopMetal1", 1782.64, 1450.00], ["TopMetal1", 1707.04, 50.00], ["TopMetal1", 1707.04, 150.00], ["TopMetal1", 1707.04, 250.00], ["TopMetal1", 1707.04, 350.00], ["TopMetal1", 1707.04, 450.00], ["TopMetal1", 1707.04, 550.00], ["TopMetal1", 1707.04, 650.00], ["TopMetal1", 1707.04, 750.00], ["TopMetal1", 1707.04, 850.00], ["TopMetal1", 1707.04, 950.00], ["TopMetal1", 1707.04, 1050.00], ["TopMetal1", 1707.04, 1150.00], ["TopMetal1", 1707.04, 1250.00], ["TopMetal1", 1707.04, 1350.00], ["TopMetal1", 1707.04, 1450.00], ["TopMetal1", 1631.44, 50.00], ["TopMetal1", 1631.44, 150.00], ["TopMetal1", 1631.44, 250.00], ["TopMetal1", 1631.44, 350.00], ["TopMetal1", 1631.44, 450.00], ["TopMetal1", 1631.44, 550.00], ["TopMetal1", 1631.44, 650.00], ["TopMetal1", 1631.44, 750.00], ["TopMetal1", 1631.44, 850.00], ["TopMetal1", 1631.44, 950.00], ["TopMetal1", 1631.44, 1050.00], ["TopMetal1", 1631.44, 1150.00], ["TopMetal1", 1631.44, 1250.00], ["TopMetal1", 1631.44, 1350.00], ["TopMetal1", 1631.44, 1450.00], ["TopMetal1", 1555.84, 50.00], ["TopMetal1", 1555.84, 150.00], ["TopMetal1", 1555.84, 250.00], ["TopMetal1", 1555.84, 350.00], ["TopMetal1", 1555.84, 450.00], ["TopMetal1", 1555.84, 550.00], ["TopMetal1", 1555.84, 650.00], ["TopMetal1", 1555.84, 750.00], ["TopMetal1", 1555.84, 850.00], ["TopMetal1", 1555.84, 950.00], ["TopMetal1", 1555.84, 1050.00], ["TopMetal1", 1555.84, 1150.00], ["TopMetal1", 1555.84, 1250.00], ["TopMetal1", 1555.84, 1350.00], ["TopMetal1", 1555.84, 1450.00], ["TopMetal1", 1480.24, 50.00], ["TopMetal1", 1480.24, 150.00], ["TopMetal1", 1480.24, 250.00], ["TopMetal1", 1480.24, 350.00], ["TopMetal1", 1480.24, 450.00], ["TopMetal1", 1480.24, 550.00], ["TopMetal1", 1480.24, 650.00], ["TopMetal1", 1480.24, 750.00], ["TopMetal1", 1480.24, 850.00], ["TopMetal1", 1480.24, 950.00], ["TopMetal1", 1480.24, 1050.00], ["TopMetal1", 1480.24, 1150.00], ["TopMetal1", 1480.24, 1250.00], ["TopMetal1", 1480.24, 1350.00], ["TopMetal1", 1480.24, 1450.00], ["TopMetal1", 1404.64, 50.00], ["TopMetal1", 1404.64, 150.00], ["TopMetal1", 1404.64, 250.00], ["TopMetal1", 1404.64, 350.00], ["TopMetal1", 1404.64, 450.00], ["TopMetal1", 1404.64, 550.00], ["TopMetal1", 1404.64, 650.00], ["TopMetal1", 1404.64, 750.00], ["TopMetal1", 1404.64, 850.00], ["TopMetal1", 1404.64, 950.00], ["TopMetal1", 1404.64, 1050.00], ["TopMetal1", 1404.64, 1150.00], ["TopMetal1", 1404.64, 1250.00], ["TopMetal1", 1404.64, 1350.00], ["TopMetal1", 1404.64, 1450.00], ["TopMetal1", 1329.04, 50.00], ["TopMetal1", 1329.04, 150.00], ["TopMetal1", 1329.04, 250.00], ["TopMetal1", 1329.04, 350.00], ["TopMetal1", 1329.04, 450.00], ["TopMetal1", 1329.04, 550.00], ["TopMetal1", 1329.04, 650.00], ["TopMetal1", 1329.04, 750.00], ["TopMetal1", 1329.04, 850.00], ["TopMetal1", 1329.04, 950.00], ["TopMetal1", 1329.04, 1050.00], ["TopMetal1", 1329.04, 1150.00], ["TopMetal1", 1329.04, 1250.00], ["TopMetal1", 1329.04, 1350.00], ["TopMetal1", 1329.04, 1450.00], ["TopMetal1", 1253.44, 50.00], ["TopMetal1", 1253.44, 150.00], ["TopMetal1", 1253.44, 250.00], ["TopMetal1", 1253.44, 350.00], ["TopMetal1", 1253.44, 450.00], ["TopMetal1", 1253.44, 550.00], ["TopMetal1", 1253.44, 650.00], ["TopMetal1", 1253.44, 750.00], ["TopMetal1", 1253.44, 850.00], ["TopMetal1", 1253.44, 950.00], ["TopMetal1", 1253.44, 1050.00], ["TopMetal1", 1253.44, 1150.00], ["TopMetal1", 1253.44, 1250.00], ["TopMetal1", 1253.44, 1350.00], ["TopMetal1", 1253.44, 1450.00], ["TopMetal1", 1177.84, 50.00], ["TopMetal1", 1177.84, 150.00], ["TopMetal1", 1177.84, 250.00], ["TopMetal1", 1177.84, 350.00], ["TopMetal1", 1177.84, 450.00], ["TopMetal1", 1177.84, 550.00], ["TopMetal1", 1177.84, 650.00], ["TopMetal1", 1177.84, 750.00], ["TopMetal1", 1177.84, 850.00], ["TopMetal1", 1177.84, 950.00], ["TopMetal1", 1177.84, 1050.00], ["TopMetal1", 1177.84, 1150.00], ["TopMetal1", 1177.84, 1250.00], ["TopMetal1", 1177.84, 1350.00], ["TopMetal1", 1177.84, 1450.00], ["TopMetal1", 1102.24, 50.00], ["TopMetal1", 1102.24, 150.00], ["TopMetal1", 1102.24, 250.00], ["TopMetal1", 1102.24, 350.00], ["TopMetal1", 1102.24, 450.00], ["TopMetal1", 1102.24, 550.00], ["TopMetal1", 1102.24, 650.00], ["TopMetal1", 1102.24, 750.00], ["TopMetal1", 1102.24, 850.00], ["TopMetal1", 1102.24, 950.00], ["TopMetal1", 1102.24, 1050.00], ["TopMetal1", 1102.24, 1150.00], ["TopMetal1", 1102.24, 1250.00], ["TopMetal1", 1102.24, 1350.00], ["TopMetal1", 1102.24, 1450.00], ["TopMetal1", 1026.64, 50.00], ["TopMetal1", 1026.64, 150.00], ["TopMetal1", 1026.64, 250.00], ["TopMetal1", 1026.64, 350.00], ["TopMetal1", 1026.64, 450.00], ["TopMetal1", 1026.64, 550.00], ["TopMetal1", 1026.64, 650.00], ["TopMetal1", 1026.64, 750.00], ["TopMetal1", 1026.64, 850.00], ["TopMetal1", 1026.64, 950.00], ["TopMetal1", 1026.64, 1050.00], ["TopMetal1", 1026.64, 1150.00], ["TopMetal1", 1026.64, 1250.00], ["TopMetal1", 1026.64, 1350.00], ["TopMetal1", 1026.64, 1450.00], ["TopMetal1", 951.04, 50.00], ["TopMetal1", 951.04, 150.00], ["TopMetal1", 951.04, 250.00], ["TopMetal1", 951.04, 350.00], ["TopMetal1", 951.04, 450.00], ["TopMetal1", 951.04, 550.00], ["TopMetal1", 951.04, 650.00], ["TopMetal1", 951.04, 750.00], ["TopMetal1", 951.04, 850.00], ["TopMetal1", 951.04, 950.00], ["TopMetal1", 951.04, 1050.00], ["TopMetal1", 951.04, 1150.00], ["TopMetal1", 951.04, 1250.00], ["TopMetal1", 951.04, 1350.00], ["TopMetal1", 951.04, 1450.00], ["TopMetal1", 875.44, 50.00], ["TopMetal1", 875.44, 150.00], ["TopMetal1", 875.44, 250.00], ["TopMetal1", 875.44, 350.00], ["TopMetal1", 875.44, 450.00], ["TopMetal1", 875.44, 550.00], ["TopMetal1", 875.44, 650.00], ["TopMetal1", 875.44, 750.00], ["TopMetal1", 875.44, 850.00], ["TopMetal1", 875.44, 950.00], ["TopMetal1", 875.44, 1050.00], ["TopMetal1", 875.44, 1150.00], ["TopMetal1", 875.44, 1250.00], ["TopMetal1", 875.44, 1350.00], ["TopMetal1", 875.44, 1450.00], ["TopMetal1", 799.84, 50.00], ["TopMetal1", 799.84, 150.00], ["TopMetal1", 799.84, 250.00], ["TopMetal1", 799.84, 350.00], ["TopMetal1", 799.84, 450.00], ["TopMetal1", 799.84, 550.00], ["TopMetal1", 799.84, 650.00], ["TopMetal1", 799.84, 750.00], ["TopMetal1", 799.84, 850.00], ["TopMetal1", 799.84, 950.00], ["TopMetal1", 799.84, 1050.00], ["TopMetal1", 799.84, 1150.00], ["TopMetal1", 799.84, 1250.00], ["TopMetal1", 799.84, 1350.00], ["TopMetal1", 799.84, 1450.00], ["TopMetal1", 724.24, 50.00], ["TopMetal1", 724.24, 150.00], ["TopMetal1", 724.24, 250.00], ["TopMetal1", 724.24, 350.00], ["TopMetal1", 724.24, 450.00], ["TopMetal1", 724.24, 550.00], ["TopMetal1", 724.24, 650.00], ["TopMetal1", 724.24, 750.00], ["TopMetal1", 724.24, 850.00], ["TopMetal1", 724.24, 950.00], ["TopMetal1", 724.24, 1050.00], ["TopMetal1", 724.24, 1150.00], ["TopMetal1", 724.24, 1250.00], ["TopMetal1", 724.24, 1350.00], ["TopMetal1", 724.24, 1450.00], ["TopMetal1", 648.64, 50.00], ["TopMetal1", 648.64, 150.00], ["TopMetal1", 648.64, 250.00], ["TopMetal1", 648.64, 350.00], ["TopMetal1", 648.64, 450.00], ["TopMetal1", 648.64, 550.00], ["TopMetal1", 648.64, 650.00], ["TopMetal1", 648.64, 750.00], ["TopMetal1", 648.64, 850.00], ["TopMetal1", 648.64, 950.00], ["TopMetal1", 648.64, 1050.00], ["TopMetal1", 648.64, 1150.00], ["TopMetal1", 648.64, 1250.00], ["TopMetal1", 648.64, 1350.00], ["TopMetal1", 648.64, 1450.00], ["TopMetal1", 573.04, 50.00], ["TopMetal1", 573.04, 150.00], ["TopMetal1", 573.04, 250.00], ["TopMetal1", 573.04, 350.00], ["TopMetal1", 573.04, 450.00], ["TopMetal1", 573.04, 550.00], ["TopMetal1", 573.04, 650.00], ["TopMetal1", 573.04, 750.00], ["TopMetal1", 573.04, 850.00], ["TopMetal1", 573.04, 950.00], ["TopMetal1", 573.04, 1050.00], ["TopMetal1", 573.04, 1150.00], ["TopMetal1", 573.04, 1250.00], ["TopMetal1", 573.04, 1350.00], ["TopMetal1", 573.04, 1450.00], ["TopMetal1", 497.44, 50.00], ["TopMetal1", 497.44, 150.00], ["TopMetal1", 497.44, 250.00], ["TopMetal1", 497.44, 350.00], ["TopMetal1", 497.44, 450.00], ["TopMetal1", 497.44, 550.00], ["TopMetal1", 497.44, 650.00], ["TopMetal1", 497.44, 750.00], ["TopMetal1", 497.44, 850.00], ["TopMetal1", 497.44, 950.00], ["TopMetal1", 497.44, 1050.00], ["TopMetal1", 497.44, 1150.00], ["TopMetal1", 497.44, 1250.00], ["TopMetal1", 497.44, 1350.00], ["TopMetal1", 497.44, 1450.00], ["TopMetal1", 421.84, 50.00], ["TopMetal1", 421.84, 150.00], ["TopMetal1", 421.84, 250.00], ["TopMetal1", 421.84, 350.00], ["TopMetal1", 421.84, 450.00], ["TopMetal1", 421.84, 550.00], ["TopMetal1", 421.84, 650.00], ["TopMetal1", 421.84, 750.00], ["TopMetal1", 421.84, 850.00], ["TopMetal1", 421.84, 950.00], ["TopMetal1", 421.84, 1050.00], ["TopMetal1", 421.84, 1150.00], ["TopMetal1", 421.84, 1250.00], ["TopMetal1", 421.84, 1350.00], ["TopMetal1", 421.84, 1450.00], ["TopMetal1", 346.24, 50.00], ["TopMetal1", 346.24, 150.00], ["TopMetal1", 346.24, 250.00], ["TopMetal1", 346.24, 350.00], ["TopMetal1", 346.24, 450.00], ["TopMetal1", 346.24, 550.00], ["TopMetal1", 346.24, 650.00], ["TopMetal1", 346.24, 750.00], ["TopMetal1", 346.24, 850.00], ["TopMetal1", 346.24, 950.00], ["TopMetal1", 346.24, 1050.00], ["TopMetal1", 346.24, 1150.00], ["TopMetal1", 346.24, 1250.00], ["TopMetal1", 346.24, 1350.00], ["TopMetal1", 346.24, 1450.00], ["TopMetal1", 270.64, 50.00], ["TopMetal1", 270.64, 150.00], ["TopMetal1", 270.64, 250.00], ["TopMetal1", 270.64, 350.00], ["TopMetal1", 270.64, 450.00], ["TopMetal1", 270.64, 550.00], ["TopMetal1", 270.64, 650.00], ["TopMetal1", 270.64, 750.00], ["TopMetal1", 270.64, 850.00], ["TopMetal1", 270.64, 950.00], ["TopMetal1", 270.64, 1050.00], ["TopMetal1", 270.64, 1150.00], ["TopMetal1", 270.64, 1250.00], ["TopMetal1", 270.64, 1350.00], ["TopMetal1", 270.64, 1450.00], ["TopMetal1", 195.04, 50.00], ["TopMetal1", 195.04, 150.00], ["TopMetal1", 195.04, 250.00], ["TopMetal1", 195.04, 350.00], ["TopMetal1", 195.04, 450.00], ["TopMetal1", 195.04, 550.00], ["TopMetal1", 195.04, 650.00], ["TopMetal1", 195.04, 750.00], ["TopMetal1", 195.04, 850.00], ["TopMetal1", 195.04, 950.00], ["TopMetal1", 195.04, 1050.00], ["TopMetal1", 195.04, 1150.00], ["TopMetal1", 195.04, 1250.00], ["TopMetal1", 195.04, 1350.00], ["TopMetal1", 195.04, 1450.00], ["TopMetal1", 119.44, 50.00], ["TopMetal1", 119.44, 150.00], ["TopMetal1", 119.44, 250.00], ["TopMetal1", 119.44, 350.00], ["TopMetal1", 119.44, 450.00], ["TopMetal1", 119.44, 550.00], ["TopMetal1", 119.44, 650.00], ["TopMetal1", 119.44, 750.00], ["TopMetal1", 119.44, 850.00], ["TopMetal1", 119.44, 950.00], ["TopMetal1", 119.44, 1050.00], ["TopMetal1", 119.44, 1150.00], ["TopMetal1", 119.44, 1250.00], ["TopMetal1", 119.44, 1350.00], ["TopMetal1", 119.44, 1450.00], ["TopMetal1", 43.84, 50.00], ["TopMetal1", 43.84, 150.00], ["TopMetal1", 43.84, 250.00], ["TopMetal1", 43.84, 350.00], ["TopMetal1", 43.84, 450.00], ["TopMetal1", 43.84, 550.00], ["TopMetal1", 43.84, 650.00], ["TopMetal1", 43.84, 750.00], ["TopMetal1", 43.84, 850.00], ["TopMetal1", 43.84, 950.00], ["TopMetal1", 43.84, 1050.00], ["TopMetal1", 43.84, 1150.00], ["TopMetal1", 43.84, 1250.00], ["TopMetal1", 43.84, 1350.00], ["TopMetal1", 43.84, 1450.00]]
