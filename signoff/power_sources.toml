# made by scripts/power_sources.py from build/flow/8_final.def; do not edit
# feed points where the chip's TopMetal2 straps (15 um wide, 100 um apart for each net, VDD and VSS alternating) cross the block's TopMetal1 straps of their own net
[power]
sources.VDD = [["TopMetal1", 178.26, 50.00], ["TopMetal1", 178.26, 150.00], ["TopMetal1", 178.26, 250.00], ["TopMetal1", 178.26, 350.00], ["TopMetal1", 178.26, 450.00], ["TopMetal1", 178.26, 550.00], ["TopMetal1", 178.26, 650.00], ["TopMetal1", 178.26, 750.00], ["TopMetal1", 178.26, 850.00], ["TopMetal1", 178.26, 950.00], ["TopMetal1", 178.26, 1050.00], ["TopMetal1", 178.26, 1150.00], ["TopMetal1", 178.26, 1250.00], ["TopMetal1", 178.26, 1350.00], ["TopMetal1", 178.26, 1450.00], ["TopMetal1", 470.46, 50.00], ["TopMetal1", 470.46, 150.00], ["TopMetal1", 470.46, 250.00], ["TopMetal1", 470.46, 350.00], ["TopMetal1", 470.46, 450.00], ["TopMetal1", 470.46, 550.00], ["TopMetal1", 470.46, 650.00], ["TopMetal1", 470.46, 750.00], ["TopMetal1", 470.46, 850.00], ["TopMetal1", 470.46, 950.00], ["TopMetal1", 470.46, 1050.00], ["TopMetal1", 470.46, 1150.00], ["TopMetal1", 470.46, 1250.00], ["TopMetal1", 470.46, 1350.00], ["TopMetal1", 470.46, 1450.00], ["TopMetal1", 762.66, 50.00], ["TopMetal1", 762.66, 150.00], ["TopMetal1", 762.66, 250.00], ["TopMetal1", 762.66, 350.00], ["TopMetal1", 762.66, 450.00], ["TopMetal1", 762.66, 550.00], ["TopMetal1", 762.66, 650.00], ["TopMetal1", 762.66, 750.00], ["TopMetal1", 762.66, 850.00], ["TopMetal1", 762.66, 950.00], ["TopMetal1", 762.66, 1050.00], ["TopMetal1", 762.66, 1150.00], ["TopMetal1", 762.66, 1250.00], ["TopMetal1", 762.66, 1350.00], ["TopMetal1", 762.66, 1450.00], ["TopMetal1", 1054.86, 50.00], ["TopMetal1", 1054.86, 150.00], ["TopMetal1", 1054.86, 250.00], ["TopMetal1", 1054.86, 350.00], ["TopMetal1", 1054.86, 450.00], ["TopMetal1", 1054.86, 550.00], ["TopMetal1", 1054.86, 650.00], ["TopMetal1", 1054.86, 750.00], ["TopMetal1", 1054.86, 850.00], ["TopMetal1", 1054.86, 950.00], ["TopMetal1", 1054.86, 1050.00], ["TopMetal1", 1054.86, 1150.00], ["TopMetal1", 1054.86, 1250.00], ["TopMetal1", 1054.86, 1350.00], ["TopMetal1", 1054.86, 1450.00], ["TopMetal1", 1347.06, 50.00], ["TopMetal1", 1347.06, 150.00], ["TopMetal1", 1347.06, 250.00], ["TopMetal1", 1347.06, 350.00], ["TopMetal1", 1347.06, 450.00], ["TopMetal1", 1347.06, 550.00], ["TopMetal1", 1347.06, 650.00], ["TopMetal1", 1347.06, 750.00], ["TopMetal1", 1347.06, 850.00], ["TopMetal1", 1347.06, 950.00], ["TopMetal1", 1347.06, 1050.00], ["TopMetal1", 1347.06, 1150.00], ["TopMetal1", 1347.06, 1250.00], ["TopMetal1", 1347.06, 1350.00], ["TopMetal1", 1347.06, 1450.00], ["TopMetal1", 1562.92, 50.00], ["TopMetal1", 1639.26, 50.00], ["TopMetal1", 1639.26, 150.00], ["TopMetal1", 1639.26, 250.00], ["TopMetal1", 1639.26, 350.00], ["TopMetal1", 1639.26, 450.00], ["TopMetal1", 1639.26, 550.00], ["TopMetal1", 1639.26, 650.00], ["TopMetal1", 1639.26, 750.00], ["TopMetal1", 1639.26, 850.00], ["TopMetal1", 1639.26, 950.00], ["TopMetal1", 1639.26, 1050.00], ["TopMetal1", 1639.26, 1150.00], ["TopMetal1", 1639.26, 1250.00], ["TopMetal1", 1639.26, 1350.00], ["TopMetal1", 1639.26, 1450.00], ["TopMetal1", 1931.46, 50.00], ["TopMetal1", 1931.46, 150.00], ["TopMetal1", 1931.46, 250.00], ["TopMetal1", 1931.46, 350.00], ["TopMetal1", 1931.46, 450.00], ["TopMetal1", 1931.46, 550.00], ["TopMetal1", 1931.46, 650.00], ["TopMetal1", 1931.46, 750.00], ["TopMetal1", 1931.46, 850.00], ["TopMetal1", 1931.46, 950.00], ["TopMetal1", 1931.46, 1050.00], ["TopMetal1", 1931.46, 1150.00], ["TopMetal1", 1931.46, 1250.00], ["TopMetal1", 1931.46, 1350.00], ["TopMetal1", 1931.46, 1450.00], ["TopMetal1", 2223.66, 50.00], ["TopMetal1", 2223.66, 150.00], ["TopMetal1", 2223.66, 250.00], ["TopMetal1", 2223.66, 350.00], ["TopMetal1", 2223.66, 450.00], ["TopMetal1", 2223.66, 550.00], ["TopMetal1", 2223.66, 650.00], ["TopMetal1", 2223.66, 750.00], ["TopMetal1", 2223.66, 850.00], ["TopMetal1", 2223.66, 950.00], ["TopMetal1", 2223.66, 1050.00], ["TopMetal1", 2223.66, 1150.00], ["TopMetal1", 2223.66, 1250.00], ["TopMetal1", 2223.66, 1350.00], ["TopMetal1", 2223.66, 1450.00]]
sources.VSS = [["TopMetal1", 174.42, 100.00], ["TopMetal1", 174.42, 200.00], ["TopMetal1", 174.42, 300.00], ["TopMetal1", 174.42, 400.00], ["TopMetal1", 174.42, 500.00], ["TopMetal1", 174.42, 600.00], ["TopMetal1", 174.42, 700.00], ["TopMetal1", 174.42, 800.00], ["TopMetal1", 174.42, 900.00], ["TopMetal1", 174.42, 1000.00], ["TopMetal1", 174.42, 1100.00], ["TopMetal1", 174.42, 1200.00], ["TopMetal1", 174.42, 1300.00], ["TopMetal1", 174.42, 1400.00], ["TopMetal1", 466.62, 100.00], ["TopMetal1", 466.62, 200.00], ["TopMetal1", 466.62, 300.00], ["TopMetal1", 466.62, 400.00], ["TopMetal1", 466.62, 500.00], ["TopMetal1", 466.62, 600.00], ["TopMetal1", 466.62, 700.00], ["TopMetal1", 466.62, 800.00], ["TopMetal1", 466.62, 900.00], ["TopMetal1", 466.62, 1000.00], ["TopMetal1", 466.62, 1100.00], ["TopMetal1", 466.62, 1200.00], ["TopMetal1", 466.62, 1300.00], ["TopMetal1", 466.62, 1400.00], ["TopMetal1", 758.82, 100.00], ["TopMetal1", 758.82, 200.00], ["TopMetal1", 758.82, 300.00], ["TopMetal1", 758.82, 400.00], ["TopMetal1", 758.82, 500.00], ["TopMetal1", 758.82, 600.00], ["TopMetal1", 758.82, 700.00], ["TopMetal1", 758.82, 800.00], ["TopMetal1", 758.82, 900.00], ["TopMetal1", 758.82, 1000.00], ["TopMetal1", 758.82, 1100.00], ["TopMetal1", 758.82, 1200.00], ["TopMetal1", 758.82, 1300.00], ["TopMetal1", 758.82, 1400.00], ["TopMetal1", 1051.02, 100.00], ["TopMetal1", 1051.02, 200.00], ["TopMetal1", 1051.02, 300.00], ["TopMetal1", 1051.02, 400.00], ["TopMetal1", 1051.02, 500.00], ["TopMetal1", 1051.02, 600.00], ["TopMetal1", 1051.02, 700.00], ["TopMetal1", 1051.02, 800.00], ["TopMetal1", 1051.02, 900.00], ["TopMetal1", 1051.02, 1000.00], ["TopMetal1", 1051.02, 1100.00], ["TopMetal1", 1051.02, 1200.00], ["TopMetal1", 1051.02, 1300.00], ["TopMetal1", 1051.02, 1400.00], ["TopMetal1", 1343.22, 100.00], ["TopMetal1", 1343.22, 200.00], ["TopMetal1", 1343.22, 300.00], ["TopMetal1", 1343.22, 400.00], ["TopMetal1", 1343.22, 500.00], ["TopMetal1", 1343.22, 600.00], ["TopMetal1", 1343.22, 700.00], ["TopMetal1", 1343.22, 800.00], ["TopMetal1", 1343.22, 900.00], ["TopMetal1", 1343.22, 1000.00], ["TopMetal1", 1343.22, 1100.00], ["TopMetal1", 1343.22, 1200.00], ["TopMetal1", 1343.22, 1300.00], ["TopMetal1", 1343.22, 1400.00], ["TopMetal1", 1569.48, 100.00], ["TopMetal1", 1635.42, 100.00], ["TopMetal1", 1635.42, 200.00], ["TopMetal1", 1635.42, 300.00], ["TopMetal1", 1635.42, 400.00], ["TopMetal1", 1635.42, 500.00], ["TopMetal1", 1635.42, 600.00], ["TopMetal1", 1635.42, 700.00], ["TopMetal1", 1635.42, 800.00], ["TopMetal1", 1635.42, 900.00], ["TopMetal1", 1635.42, 1000.00], ["TopMetal1", 1635.42, 1100.00], ["TopMetal1", 1635.42, 1200.00], ["TopMetal1", 1635.42, 1300.00], ["TopMetal1", 1635.42, 1400.00], ["TopMetal1", 1927.62, 100.00], ["TopMetal1", 1927.62, 200.00], ["TopMetal1", 1927.62, 300.00], ["TopMetal1", 1927.62, 400.00], ["TopMetal1", 1927.62, 500.00], ["TopMetal1", 1927.62, 600.00], ["TopMetal1", 1927.62, 700.00], ["TopMetal1", 1927.62, 800.00], ["TopMetal1", 1927.62, 900.00], ["TopMetal1", 1927.62, 1000.00], ["TopMetal1", 1927.62, 1100.00], ["TopMetal1", 1927.62, 1200.00], ["TopMetal1", 1927.62, 1300.00], ["TopMetal1", 1927.62, 1400.00], ["TopMetal1", 2219.82, 100.00], ["TopMetal1", 2219.82, 200.00], ["TopMetal1", 2219.82, 300.00], ["TopMetal1", 2219.82, 400.00], ["TopMetal1", 2219.82, 500.00], ["TopMetal1", 2219.82, 600.00], ["TopMetal1", 2219.82, 700.00], ["TopMetal1", 2219.82, 800.00], ["TopMetal1", 2219.82, 900.00], ["TopMetal1", 2219.82, 1000.00], ["TopMetal1", 2219.82, 1100.00], ["TopMetal1", 2219.82, 1200.00], ["TopMetal1", 2219.82, 1300.00], ["TopMetal1", 2219.82, 1400.00]]
