# made by scripts/power_sources.py from build/compact/8_final.def; do not edit
# feed points where the chip's TopMetal2 straps (15 um wide, 100 um apart for each net, VDD and VSS alternating) cross the block's TopMetal1 straps of their own net
[power]
sources.VDD = [["TopMetal1", 177.22, 50.00], ["TopMetal1", 177.22, 150.00], ["TopMetal1", 177.22, 250.00], ["TopMetal1", 177.22, 350.00], ["TopMetal1", 177.22, 450.00], ["TopMetal1", 177.22, 550.00], ["TopMetal1", 177.22, 650.00], ["TopMetal1", 177.22, 750.00], ["TopMetal1", 177.22, 850.00], ["TopMetal1", 177.22, 950.00], ["TopMetal1", 177.22, 1050.00], ["TopMetal1", 177.22, 1150.00], ["TopMetal1", 177.22, 1250.00], ["TopMetal1", 467.34, 50.00], ["TopMetal1", 467.34, 150.00], ["TopMetal1", 467.34, 250.00], ["TopMetal1", 467.34, 350.00], ["TopMetal1", 467.34, 450.00], ["TopMetal1", 467.34, 550.00], ["TopMetal1", 467.34, 650.00], ["TopMetal1", 467.34, 750.00], ["TopMetal1", 467.34, 850.00], ["TopMetal1", 467.34, 950.00], ["TopMetal1", 467.34, 1050.00], ["TopMetal1", 467.34, 1150.00], ["TopMetal1", 467.34, 1250.00], ["TopMetal1", 757.46, 50.00], ["TopMetal1", 757.46, 150.00], ["TopMetal1", 757.46, 250.00], ["TopMetal1", 757.46, 350.00], ["TopMetal1", 757.46, 450.00], ["TopMetal1", 757.46, 550.00], ["TopMetal1", 757.46, 650.00], ["TopMetal1", 757.46, 750.00], ["TopMetal1", 757.46, 850.00], ["TopMetal1", 757.46, 950.00], ["TopMetal1", 757.46, 1050.00], ["TopMetal1", 757.46, 1150.00], ["TopMetal1", 757.46, 1250.00], ["TopMetal1", 1047.58, 50.00], ["TopMetal1", 1047.58, 150.00], ["TopMetal1", 1047.58, 250.00], ["TopMetal1", 1047.58, 350.00], ["TopMetal1", 1047.58, 450.00], ["TopMetal1", 1047.58, 550.00], ["TopMetal1", 1047.58, 650.00], ["TopMetal1", 1047.58, 750.00], ["TopMetal1", 1047.58, 850.00], ["TopMetal1", 1047.58, 950.00], ["TopMetal1", 1047.58, 1050.00], ["TopMetal1", 1047.58, 1150.00], ["TopMetal1", 1047.58, 1250.00], ["TopMetal1", 1254.60, 50.00], ["TopMetal1", 1337.70, 50.00], ["TopMetal1", 1337.70, 150.00], ["TopMetal1", 1337.70, 250.00], ["TopMetal1", 1337.70, 350.00], ["TopMetal1", 1337.70, 450.00], ["TopMetal1", 1337.70, 550.00], ["TopMetal1", 1337.70, 650.00], ["TopMetal1", 1337.70, 750.00], ["TopMetal1", 1337.70, 850.00], ["TopMetal1", 1337.70, 950.00], ["TopMetal1", 1337.70, 1050.00], ["TopMetal1", 1337.70, 1150.00], ["TopMetal1", 1337.70, 1250.00], ["TopMetal1", 1627.82, 50.00], ["TopMetal1", 1627.82, 150.00], ["TopMetal1", 1627.82, 250.00], ["TopMetal1", 1627.82, 350.00], ["TopMetal1", 1627.82, 450.00], ["TopMetal1", 1627.82, 550.00], ["TopMetal1", 1627.82, 650.00], ["TopMetal1", 1627.82, 750.00], ["TopMetal1", 1627.82, 850.00], ["TopMetal1", 1627.82, 950.00], ["TopMetal1", 1627.82, 1050.00], ["TopMetal1", 1627.82, 1150.00], ["TopMetal1", 1627.82, 1250.00], ["TopMetal1", 1917.94, 50.00], ["TopMetal1", 1917.94, 150.00], ["TopMetal1", 1917.94, 250.00], ["TopMetal1", 1917.94, 350.00], ["TopMetal1", 1917.94, 450.00], ["TopMetal1", 1917.94, 550.00], ["TopMetal1", 1917.94, 650.00], ["TopMetal1", 1917.94, 750.00], ["TopMetal1", 1917.94, 850.00], ["TopMetal1", 1917.94, 950.00], ["TopMetal1", 1917.94, 1050.00], ["TopMetal1", 1917.94, 1150.00], ["TopMetal1", 1917.94, 1250.00]]
sources.VSS = [["TopMetal1", 173.38, 100.00], ["TopMetal1", 173.38, 200.00], ["TopMetal1", 173.38, 300.00], ["TopMetal1", 173.38, 400.00], ["TopMetal1", 173.38, 500.00], ["TopMetal1", 173.38, 600.00], ["TopMetal1", 173.38, 700.00], ["TopMetal1", 173.38, 800.00], ["TopMetal1", 173.38, 900.00], ["TopMetal1", 173.38, 1000.00], ["TopMetal1", 173.38, 1100.00], ["TopMetal1", 173.38, 1200.00], ["TopMetal1", 463.50, 100.00], ["TopMetal1", 463.50, 200.00], ["TopMetal1", 463.50, 300.00], ["TopMetal1", 463.50, 400.00], ["TopMetal1", 463.50, 500.00], ["TopMetal1", 463.50, 600.00], ["TopMetal1", 463.50, 700.00], ["TopMetal1", 463.50, 800.00], ["TopMetal1", 463.50, 900.00], ["TopMetal1", 463.50, 1000.00], ["TopMetal1", 463.50, 1100.00], ["TopMetal1", 463.50, 1200.00], ["TopMetal1", 753.62, 100.00], ["TopMetal1", 753.62, 200.00], ["TopMetal1", 753.62, 300.00], ["TopMetal1", 753.62, 400.00], ["TopMetal1", 753.62, 500.00], ["TopMetal1", 753.62, 600.00], ["TopMetal1", 753.62, 700.00], ["TopMetal1", 753.62, 800.00], ["TopMetal1", 753.62, 900.00], ["TopMetal1", 753.62, 1000.00], ["TopMetal1", 753.62, 1100.00], ["TopMetal1", 753.62, 1200.00], ["TopMetal1", 1043.74, 100.00], ["TopMetal1", 1043.74, 200.00], ["TopMetal1", 1043.74, 300.00], ["TopMetal1", 1043.74, 400.00], ["TopMetal1", 1043.74, 500.00], ["TopMetal1", 1043.74, 600.00], ["TopMetal1", 1043.74, 700.00], ["TopMetal1", 1043.74, 800.00], ["TopMetal1", 1043.74, 900.00], ["TopMetal1", 1043.74, 1000.00], ["TopMetal1", 1043.74, 1100.00], ["TopMetal1", 1043.74, 1200.00], ["TopMetal1", 1261.16, 100.00], ["TopMetal1", 1333.86, 100.00], ["TopMetal1", 1333.86, 200.00], ["TopMetal1", 1333.86, 300.00], ["TopMetal1", 1333.86, 400.00], ["TopMetal1", 1333.86, 500.00], ["TopMetal1", 1333.86, 600.00], ["TopMetal1", 1333.86, 700.00], ["TopMetal1", 1333.86, 800.00], ["TopMetal1", 1333.86, 900.00], ["TopMetal1", 1333.86, 1000.00], ["TopMetal1", 1333.86, 1100.00], ["TopMetal1", 1333.86, 1200.00], ["TopMetal1", 1623.98, 100.00], ["TopMetal1", 1623.98, 200.00], ["TopMetal1", 1623.98, 300.00], ["TopMetal1", 1623.98, 400.00], ["TopMetal1", 1623.98, 500.00], ["TopMetal1", 1623.98, 600.00], ["TopMetal1", 1623.98, 700.00], ["TopMetal1", 1623.98, 800.00], ["TopMetal1", 1623.98, 900.00], ["TopMetal1", 1623.98, 1000.00], ["TopMetal1", 1623.98, 1100.00], ["TopMetal1", 1623.98, 1200.00], ["TopMetal1", 1914.10, 100.00], ["TopMetal1", 1914.10, 200.00], ["TopMetal1", 1914.10, 300.00], ["TopMetal1", 1914.10, 400.00], ["TopMetal1", 1914.10, 500.00], ["TopMetal1", 1914.10, 600.00], ["TopMetal1", 1914.10, 700.00], ["TopMetal1", 1914.10, 800.00], ["TopMetal1", 1914.10, 900.00], ["TopMetal1", 1914.10, 1000.00], ["TopMetal1", 1914.10, 1100.00], ["TopMetal1", 1914.10, 1200.00]]
