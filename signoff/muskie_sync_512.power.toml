# Generated from 2_pdn.odb by scripts/power_sources.tcl (make power-sources). Do not edit.
# TopMetal2 rails every 150.0 um for each net, VDD 75.0 um above VSS
[power]
sources.VDD = [
    ["TopMetal1", 35.66, 75.0],
    ["TopMetal1", 35.66, 375.0],
    ["TopMetal1", 35.66, 525.0],
    ["TopMetal1", 35.66, 825.0],
    ["TopMetal1", 35.66, 975.0],
    ["TopMetal1", 35.66, 1125.0],
    ["TopMetal1", 35.66, 1275.0],
    ["TopMetal1", 35.66, 1425.0],
    ["TopMetal1", 61.48, 75.0],
    ["TopMetal1", 61.48, 225.0],
    ["TopMetal1", 61.48, 375.0],
    ["TopMetal1", 61.48, 525.0],
    ["TopMetal1", 61.48, 675.0],
    ["TopMetal1", 61.48, 825.0],
    ["TopMetal1", 61.48, 975.0],
    ["TopMetal1", 61.48, 1125.0],
    ["TopMetal1", 61.48, 1275.0],
    ["TopMetal1", 61.48, 1425.0],
    ["TopMetal1", 137.08, 75.0],
    ["TopMetal1", 137.08, 225.0],
    ["TopMetal1", 137.08, 375.0],
    ["TopMetal1", 137.08, 525.0],
    ["TopMetal1", 137.08, 675.0],
    ["TopMetal1", 137.08, 825.0],
    ["TopMetal1", 137.08, 975.0],
    ["TopMetal1", 137.08, 1125.0],
    ["TopMetal1", 137.08, 1275.0],
    ["TopMetal1", 137.08, 1425.0],
    ["TopMetal1", 212.68, 75.0],
    ["TopMetal1", 212.68, 225.0],
    ["TopMetal1", 212.68, 375.0],
    ["TopMetal1", 212.68, 525.0],
    ["TopMetal1", 212.68, 675.0],
    ["TopMetal1", 212.68, 825.0],
    ["TopMetal1", 212.68, 975.0],
    ["TopMetal1", 212.68, 1125.0],
    ["TopMetal1", 212.68, 1275.0],
    ["TopMetal1", 212.68, 1425.0],
    ["TopMetal1", 288.28, 75.0],
    ["TopMetal1", 288.28, 225.0],
    ["TopMetal1", 288.28, 375.0],
    ["TopMetal1", 288.28, 525.0],
    ["TopMetal1", 288.28, 675.0],
    ["TopMetal1", 288.28, 825.0],
    ["TopMetal1", 288.28, 975.0],
    ["TopMetal1", 288.28, 1125.0],
    ["TopMetal1", 288.28, 1275.0],
    ["TopMetal1", 288.28, 1425.0],
    ["TopMetal1", 363.88, 75.0],
    ["TopMetal1", 363.88, 225.0],
    ["TopMetal1", 363.88, 375.0],
    ["TopMetal1", 363.88, 525.0],
    ["TopMetal1", 363.88, 675.0],
    ["TopMetal1", 363.88, 825.0],
    ["TopMetal1", 363.88, 975.0],
    ["TopMetal1", 363.88, 1125.0],
    ["TopMetal1", 363.88, 1275.0],
    ["TopMetal1", 363.88, 1425.0],
    ["TopMetal1", 439.48, 75.0],
    ["TopMetal1", 439.48, 225.0],
    ["TopMetal1", 439.48, 375.0],
    ["TopMetal1", 439.48, 525.0],
    ["TopMetal1", 439.48, 675.0],
    ["TopMetal1", 439.48, 825.0],
    ["TopMetal1", 439.48, 975.0],
    ["TopMetal1", 439.48, 1125.0],
    ["TopMetal1", 439.48, 1275.0],
    ["TopMetal1", 439.48, 1425.0],
    ["TopMetal1", 515.08, 75.0],
    ["TopMetal1", 515.08, 225.0],
    ["TopMetal1", 515.08, 375.0],
    ["TopMetal1", 515.08, 525.0],
    ["TopMetal1", 515.08, 675.0],
    ["TopMetal1", 515.08, 825.0],
    ["TopMetal1", 515.08, 975.0],
    ["TopMetal1", 515.08, 1125.0],
    ["TopMetal1", 515.08, 1275.0],
    ["TopMetal1", 515.08, 1425.0],
    ["TopMetal1", 590.68, 75.0],
    ["TopMetal1", 590.68, 225.0],
    ["TopMetal1", 590.68, 375.0],
    ["TopMetal1", 590.68, 525.0],
    ["TopMetal1", 590.68, 675.0],
    ["TopMetal1", 590.68, 825.0],
    ["TopMetal1", 590.68, 975.0],
    ["TopMetal1", 590.68, 1125.0],
    ["TopMetal1", 590.68, 1275.0],
    ["TopMetal1", 590.68, 1425.0],
    ["TopMetal1", 666.28, 75.0],
    ["TopMetal1", 666.28, 225.0],
    ["TopMetal1", 666.28, 375.0],
    ["TopMetal1", 666.28, 525.0],
    ["TopMetal1", 666.28, 675.0],
    ["TopMetal1", 666.28, 825.0],
    ["TopMetal1", 666.28, 975.0],
    ["TopMetal1", 666.28, 1125.0],
    ["TopMetal1", 666.28, 1275.0],
    ["TopMetal1", 666.28, 1425.0],
    ["TopMetal1", 741.88, 75.0],
    ["TopMetal1", 741.88, 225.0],
    ["TopMetal1", 741.88, 375.0],
    ["TopMetal1", 741.88, 525.0],
    ["TopMetal1", 741.88, 675.0],
    ["TopMetal1", 741.88, 825.0],
    ["TopMetal1", 741.88, 975.0],
    ["TopMetal1", 741.88, 1125.0],
    ["TopMetal1", 741.88, 1275.0],
    ["TopMetal1", 741.88, 1425.0],
    ["TopMetal1", 817.48, 75.0],
    ["TopMetal1", 817.48, 225.0],
    ["TopMetal1", 817.48, 375.0],
    ["TopMetal1", 817.48, 525.0],
    ["TopMetal1", 817.48, 675.0],
    ["TopMetal1", 817.48, 825.0],
    ["TopMetal1", 817.48, 975.0],
    ["TopMetal1", 817.48, 1125.0],
    ["TopMetal1", 817.48, 1275.0],
    ["TopMetal1", 817.48, 1425.0],
    ["TopMetal1", 893.08, 75.0],
    ["TopMetal1", 893.08, 225.0],
    ["TopMetal1", 893.08, 375.0],
    ["TopMetal1", 893.08, 525.0],
    ["TopMetal1", 893.08, 675.0],
    ["TopMetal1", 893.08, 825.0],
    ["TopMetal1", 893.08, 975.0],
    ["TopMetal1", 893.08, 1125.0],
    ["TopMetal1", 893.08, 1275.0],
    ["TopMetal1", 893.08, 1425.0],
    ["TopMetal1", 968.68, 75.0],
    ["TopMetal1", 968.68, 225.0],
    ["TopMetal1", 968.68, 375.0],
    ["TopMetal1", 968.68, 525.0],
    ["TopMetal1", 968.68, 675.0],
    ["TopMetal1", 968.68, 825.0],
    ["TopMetal1", 968.68, 975.0],
    ["TopMetal1", 968.68, 1125.0],
    ["TopMetal1", 968.68, 1275.0],
    ["TopMetal1", 968.68, 1425.0],
    ["TopMetal1", 1044.28, 75.0],
    ["TopMetal1", 1044.28, 225.0],
    ["TopMetal1", 1044.28, 375.0],
    ["TopMetal1", 1044.28, 525.0],
    ["TopMetal1", 1044.28, 675.0],
    ["TopMetal1", 1044.28, 825.0],
    ["TopMetal1", 1044.28, 975.0],
    ["TopMetal1", 1044.28, 1125.0],
    ["TopMetal1", 1044.28, 1275.0],
    ["TopMetal1", 1044.28, 1425.0],
    ["TopMetal1", 1119.88, 75.0],
    ["TopMetal1", 1119.88, 225.0],
    ["TopMetal1", 1119.88, 375.0],
    ["TopMetal1", 1119.88, 525.0],
    ["TopMetal1", 1119.88, 675.0],
    ["TopMetal1", 1119.88, 825.0],
    ["TopMetal1", 1119.88, 975.0],
    ["TopMetal1", 1119.88, 1125.0],
    ["TopMetal1", 1119.88, 1275.0],
    ["TopMetal1", 1119.88, 1425.0],
    ["TopMetal1", 1195.48, 75.0],
    ["TopMetal1", 1195.48, 225.0],
    ["TopMetal1", 1195.48, 375.0],
    ["TopMetal1", 1195.48, 525.0],
    ["TopMetal1", 1195.48, 675.0],
    ["TopMetal1", 1195.48, 825.0],
    ["TopMetal1", 1195.48, 975.0],
    ["TopMetal1", 1195.48, 1125.0],
    ["TopMetal1", 1195.48, 1275.0],
    ["TopMetal1", 1195.48, 1425.0],
    ["TopMetal1", 1271.08, 75.0],
    ["TopMetal1", 1271.08, 225.0],
    ["TopMetal1", 1271.08, 375.0],
    ["TopMetal1", 1271.08, 525.0],
    ["TopMetal1", 1271.08, 675.0],
    ["TopMetal1", 1271.08, 825.0],
    ["TopMetal1", 1271.08, 975.0],
    ["TopMetal1", 1271.08, 1125.0],
    ["TopMetal1", 1271.08, 1275.0],
    ["TopMetal1", 1271.08, 1425.0],
    ["TopMetal1", 1346.68, 75.0],
    ["TopMetal1", 1346.68, 225.0],
    ["TopMetal1", 1346.68, 375.0],
    ["TopMetal1", 1346.68, 525.0],
    ["TopMetal1", 1346.68, 675.0],
    ["TopMetal1", 1346.68, 825.0],
    ["TopMetal1", 1346.68, 975.0],
    ["TopMetal1", 1346.68, 1125.0],
    ["TopMetal1", 1346.68, 1275.0],
    ["TopMetal1", 1346.68, 1425.0],
    ["TopMetal1", 1422.28, 75.0],
    ["TopMetal1", 1422.28, 225.0],
    ["TopMetal1", 1422.28, 375.0],
    ["TopMetal1", 1422.28, 525.0],
    ["TopMetal1", 1422.28, 675.0],
    ["TopMetal1", 1422.28, 825.0],
    ["TopMetal1", 1422.28, 975.0],
    ["TopMetal1", 1422.28, 1125.0],
    ["TopMetal1", 1422.28, 1275.0],
    ["TopMetal1", 1422.28, 1425.0],
    ["TopMetal1", 1497.88, 75.0],
    ["TopMetal1", 1497.88, 225.0],
    ["TopMetal1", 1497.88, 375.0],
    ["TopMetal1", 1497.88, 525.0],
    ["TopMetal1", 1497.88, 675.0],
    ["TopMetal1", 1497.88, 825.0],
    ["TopMetal1", 1497.88, 975.0],
    ["TopMetal1", 1497.88, 1125.0],
    ["TopMetal1", 1497.88, 1275.0],
    ["TopMetal1", 1497.88, 1425.0],
    ["TopMetal1", 1573.48, 75.0],
    ["TopMetal1", 1573.48, 225.0],
    ["TopMetal1", 1573.48, 375.0],
    ["TopMetal1", 1573.48, 525.0],
    ["TopMetal1", 1573.48, 675.0],
    ["TopMetal1", 1573.48, 825.0],
    ["TopMetal1", 1573.48, 975.0],
    ["TopMetal1", 1573.48, 1125.0],
    ["TopMetal1", 1573.48, 1275.0],
    ["TopMetal1", 1573.48, 1425.0],
    ["TopMetal1", 1649.08, 75.0],
    ["TopMetal1", 1649.08, 225.0],
    ["TopMetal1", 1649.08, 375.0],
    ["TopMetal1", 1649.08, 525.0],
    ["TopMetal1", 1649.08, 675.0],
    ["TopMetal1", 1649.08, 825.0],
    ["TopMetal1", 1649.08, 975.0],
    ["TopMetal1", 1649.08, 1125.0],
    ["TopMetal1", 1649.08, 1275.0],
    ["TopMetal1", 1649.08, 1425.0],
    ["TopMetal1", 1724.68, 75.0],
    ["TopMetal1", 1724.68, 225.0],
    ["TopMetal1", 1724.68, 375.0],
    ["TopMetal1", 1724.68, 525.0],
    ["TopMetal1", 1724.68, 675.0],
    ["TopMetal1", 1724.68, 825.0],
    ["TopMetal1", 1724.68, 975.0],
    ["TopMetal1", 1724.68, 1125.0],
    ["TopMetal1", 1724.68, 1275.0],
    ["TopMetal1", 1724.68, 1425.0],
    ["TopMetal1", 1800.28, 75.0],
    ["TopMetal1", 1800.28, 225.0],
    ["TopMetal1", 1800.28, 375.0],
    ["TopMetal1", 1800.28, 525.0],
    ["TopMetal1", 1800.28, 675.0],
    ["TopMetal1", 1800.28, 825.0],
    ["TopMetal1", 1800.28, 975.0],
    ["TopMetal1", 1800.28, 1125.0],
    ["TopMetal1", 1800.28, 1275.0],
    ["TopMetal1", 1800.28, 1425.0],
    ["TopMetal1", 1875.88, 75.0],
    ["TopMetal1", 1875.88, 225.0],
    ["TopMetal1", 1875.88, 375.0],
    ["TopMetal1", 1875.88, 525.0],
    ["TopMetal1", 1875.88, 675.0],
    ["TopMetal1", 1875.88, 825.0],
    ["TopMetal1", 1875.88, 975.0],
    ["TopMetal1", 1875.88, 1125.0],
    ["TopMetal1", 1875.88, 1275.0],
    ["TopMetal1", 1875.88, 1425.0],
    ["TopMetal1", 1951.48, 75.0],
    ["TopMetal1", 1951.48, 225.0],
    ["TopMetal1", 1951.48, 375.0],
    ["TopMetal1", 1951.48, 525.0],
    ["TopMetal1", 1951.48, 675.0],
    ["TopMetal1", 1951.48, 825.0],
    ["TopMetal1", 1951.48, 975.0],
    ["TopMetal1", 1951.48, 1125.0],
    ["TopMetal1", 1951.48, 1275.0],
    ["TopMetal1", 1951.48, 1425.0],
    ["TopMetal1", 2027.08, 75.0],
    ["TopMetal1", 2027.08, 225.0],
    ["TopMetal1", 2027.08, 375.0],
    ["TopMetal1", 2027.08, 525.0],
    ["TopMetal1", 2027.08, 675.0],
    ["TopMetal1", 2027.08, 825.0],
    ["TopMetal1", 2027.08, 975.0],
    ["TopMetal1", 2027.08, 1125.0],
    ["TopMetal1", 2027.08, 1275.0],
    ["TopMetal1", 2027.08, 1425.0],
    ["TopMetal1", 2102.68, 75.0],
    ["TopMetal1", 2102.68, 225.0],
    ["TopMetal1", 2102.68, 375.0],
    ["TopMetal1", 2102.68, 525.0],
    ["TopMetal1", 2102.68, 675.0],
    ["TopMetal1", 2102.68, 825.0],
    ["TopMetal1", 2102.68, 975.0],
    ["TopMetal1", 2102.68, 1125.0],
    ["TopMetal1", 2102.68, 1275.0],
    ["TopMetal1", 2102.68, 1425.0],
    ["TopMetal1", 2178.28, 75.0],
    ["TopMetal1", 2178.28, 225.0],
    ["TopMetal1", 2178.28, 375.0],
    ["TopMetal1", 2178.28, 525.0],
    ["TopMetal1", 2178.28, 675.0],
    ["TopMetal1", 2178.28, 825.0],
    ["TopMetal1", 2178.28, 975.0],
    ["TopMetal1", 2178.28, 1125.0],
    ["TopMetal1", 2178.28, 1275.0],
    ["TopMetal1", 2178.28, 1425.0],
]
sources.VSS = [
    ["TopMetal1", 23.68, 150.0],
    ["TopMetal1", 23.68, 300.0],
    ["TopMetal1", 23.68, 450.0],
    ["TopMetal1", 23.68, 600.0],
    ["TopMetal1", 23.68, 750.0],
    ["TopMetal1", 23.68, 900.0],
    ["TopMetal1", 23.68, 1050.0],
    ["TopMetal1", 23.68, 1200.0],
    ["TopMetal1", 23.68, 1350.0],
    ["TopMetal1", 99.28, 150.0],
    ["TopMetal1", 99.28, 300.0],
    ["TopMetal1", 99.28, 450.0],
    ["TopMetal1", 99.28, 600.0],
    ["TopMetal1", 99.28, 750.0],
    ["TopMetal1", 99.28, 900.0],
    ["TopMetal1", 99.28, 1050.0],
    ["TopMetal1", 99.28, 1200.0],
    ["TopMetal1", 99.28, 1350.0],
    ["TopMetal1", 174.88, 150.0],
    ["TopMetal1", 174.88, 300.0],
    ["TopMetal1", 174.88, 450.0],
    ["TopMetal1", 174.88, 600.0],
    ["TopMetal1", 174.88, 750.0],
    ["TopMetal1", 174.88, 900.0],
    ["TopMetal1", 174.88, 1050.0],
    ["TopMetal1", 174.88, 1200.0],
    ["TopMetal1", 174.88, 1350.0],
    ["TopMetal1", 250.48, 150.0],
    ["TopMetal1", 250.48, 300.0],
    ["TopMetal1", 250.48, 450.0],
    ["TopMetal1", 250.48, 600.0],
    ["TopMetal1", 250.48, 750.0],
    ["TopMetal1", 250.48, 900.0],
    ["TopMetal1", 250.48, 1050.0],
    ["TopMetal1", 250.48, 1200.0],
    ["TopMetal1", 250.48, 1350.0],
    ["TopMetal1", 326.08, 150.0],
    ["TopMetal1", 326.08, 300.0],
    ["TopMetal1", 326.08, 450.0],
    ["TopMetal1", 326.08, 600.0],
    ["TopMetal1", 326.08, 750.0],
    ["TopMetal1", 326.08, 900.0],
    ["TopMetal1", 326.08, 1050.0],
    ["TopMetal1", 326.08, 1200.0],
    ["TopMetal1", 326.08, 1350.0],
    ["TopMetal1", 401.68, 150.0],
    ["TopMetal1", 401.68, 300.0],
    ["TopMetal1", 401.68, 450.0],
    ["TopMetal1", 401.68, 600.0],
    ["TopMetal1", 401.68, 750.0],
    ["TopMetal1", 401.68, 900.0],
    ["TopMetal1", 401.68, 1050.0],
    ["TopMetal1", 401.68, 1200.0],
    ["TopMetal1", 401.68, 1350.0],
    ["TopMetal1", 477.28, 150.0],
    ["TopMetal1", 477.28, 300.0],
    ["TopMetal1", 477.28, 450.0],
    ["TopMetal1", 477.28, 600.0],
    ["TopMetal1", 477.28, 750.0],
    ["TopMetal1", 477.28, 900.0],
    ["TopMetal1", 477.28, 1050.0],
    ["TopMetal1", 477.28, 1200.0],
    ["TopMetal1", 477.28, 1350.0],
    ["TopMetal1", 552.88, 150.0],
    ["TopMetal1", 552.88, 300.0],
    ["TopMetal1", 552.88, 450.0],
    ["TopMetal1", 552.88, 600.0],
    ["TopMetal1", 552.88, 750.0],
    ["TopMetal1", 552.88, 900.0],
    ["TopMetal1", 552.88, 1050.0],
    ["TopMetal1", 552.88, 1200.0],
    ["TopMetal1", 552.88, 1350.0],
    ["TopMetal1", 628.48, 150.0],
    ["TopMetal1", 628.48, 300.0],
    ["TopMetal1", 628.48, 450.0],
    ["TopMetal1", 628.48, 600.0],
    ["TopMetal1", 628.48, 750.0],
    ["TopMetal1", 628.48, 900.0],
    ["TopMetal1", 628.48, 1050.0],
    ["TopMetal1", 628.48, 1200.0],
    ["TopMetal1", 628.48, 1350.0],
    ["TopMetal1", 704.08, 150.0],
    ["TopMetal1", 704.08, 300.0],
    ["TopMetal1", 704.08, 450.0],
    ["TopMetal1", 704.08, 600.0],
    ["TopMetal1", 704.08, 750.0],
    ["TopMetal1", 704.08, 900.0],
    ["TopMetal1", 704.08, 1050.0],
    ["TopMetal1", 704.08, 1200.0],
    ["TopMetal1", 704.08, 1350.0],
    ["TopMetal1", 779.68, 150.0],
    ["TopMetal1", 779.68, 300.0],
    ["TopMetal1", 779.68, 450.0],
    ["TopMetal1", 779.68, 600.0],
    ["TopMetal1", 779.68, 750.0],
    ["TopMetal1", 779.68, 900.0],
    ["TopMetal1", 779.68, 1050.0],
    ["TopMetal1", 779.68, 1200.0],
    ["TopMetal1", 779.68, 1350.0],
    ["TopMetal1", 855.28, 150.0],
    ["TopMetal1", 855.28, 300.0],
    ["TopMetal1", 855.28, 450.0],
    ["TopMetal1", 855.28, 600.0],
    ["TopMetal1", 855.28, 750.0],
    ["TopMetal1", 855.28, 900.0],
    ["TopMetal1", 855.28, 1050.0],
    ["TopMetal1", 855.28, 1200.0],
    ["TopMetal1", 855.28, 1350.0],
    ["TopMetal1", 930.88, 150.0],
    ["TopMetal1", 930.88, 300.0],
    ["TopMetal1", 930.88, 450.0],
    ["TopMetal1", 930.88, 600.0],
    ["TopMetal1", 930.88, 750.0],
    ["TopMetal1", 930.88, 900.0],
    ["TopMetal1", 930.88, 1050.0],
    ["TopMetal1", 930.88, 1200.0],
    ["TopMetal1", 930.88, 1350.0],
    ["TopMetal1", 1006.48, 150.0],
    ["TopMetal1", 1006.48, 300.0],
    ["TopMetal1", 1006.48, 450.0],
    ["TopMetal1", 1006.48, 600.0],
    ["TopMetal1", 1006.48, 750.0],
    ["TopMetal1", 1006.48, 900.0],
    ["TopMetal1", 1006.48, 1050.0],
    ["TopMetal1", 1006.48, 1200.0],
    ["TopMetal1", 1006.48, 1350.0],
    ["TopMetal1", 1082.08, 150.0],
    ["TopMetal1", 1082.08, 300.0],
    ["TopMetal1", 1082.08, 450.0],
    ["TopMetal1", 1082.08, 600.0],
    ["TopMetal1", 1082.08, 750.0],
    ["TopMetal1", 1082.08, 900.0],
    ["TopMetal1", 1082.08, 1050.0],
    ["TopMetal1", 1082.08, 1200.0],
    ["TopMetal1", 1082.08, 1350.0],
    ["TopMetal1", 1157.68, 150.0],
    ["TopMetal1", 1157.68, 300.0],
    ["TopMetal1", 1157.68, 450.0],
    ["TopMetal1", 1157.68, 600.0],
    ["TopMetal1", 1157.68, 750.0],
    ["TopMetal1", 1157.68, 900.0],
    ["TopMetal1", 1157.68, 1050.0],
    ["TopMetal1", 1157.68, 1200.0],
    ["TopMetal1", 1157.68, 1350.0],
    ["TopMetal1", 1233.28, 150.0],
    ["TopMetal1", 1233.28, 300.0],
    ["TopMetal1", 1233.28, 450.0],
    ["TopMetal1", 1233.28, 600.0],
    ["TopMetal1", 1233.28, 750.0],
    ["TopMetal1", 1233.28, 900.0],
    ["TopMetal1", 1233.28, 1050.0],
    ["TopMetal1", 1233.28, 1200.0],
    ["TopMetal1", 1233.28, 1350.0],
    ["TopMetal1", 1308.88, 150.0],
    ["TopMetal1", 1308.88, 300.0],
    ["TopMetal1", 1308.88, 450.0],
    ["TopMetal1", 1308.88, 600.0],
    ["TopMetal1", 1308.88, 750.0],
    ["TopMetal1", 1308.88, 900.0],
    ["TopMetal1", 1308.88, 1050.0],
    ["TopMetal1", 1308.88, 1200.0],
    ["TopMetal1", 1308.88, 1350.0],
    ["TopMetal1", 1384.48, 150.0],
    ["TopMetal1", 1384.48, 300.0],
    ["TopMetal1", 1384.48, 450.0],
    ["TopMetal1", 1384.48, 600.0],
    ["TopMetal1", 1384.48, 750.0],
    ["TopMetal1", 1384.48, 900.0],
    ["TopMetal1", 1384.48, 1050.0],
    ["TopMetal1", 1384.48, 1200.0],
    ["TopMetal1", 1384.48, 1350.0],
    ["TopMetal1", 1460.08, 150.0],
    ["TopMetal1", 1460.08, 300.0],
    ["TopMetal1", 1460.08, 450.0],
    ["TopMetal1", 1460.08, 600.0],
    ["TopMetal1", 1460.08, 750.0],
    ["TopMetal1", 1460.08, 900.0],
    ["TopMetal1", 1460.08, 1050.0],
    ["TopMetal1", 1460.08, 1200.0],
    ["TopMetal1", 1460.08, 1350.0],
    ["TopMetal1", 1535.68, 150.0],
    ["TopMetal1", 1535.68, 300.0],
    ["TopMetal1", 1535.68, 450.0],
    ["TopMetal1", 1535.68, 600.0],
    ["TopMetal1", 1535.68, 750.0],
    ["TopMetal1", 1535.68, 900.0],
    ["TopMetal1", 1535.68, 1050.0],
    ["TopMetal1", 1535.68, 1200.0],
    ["TopMetal1", 1535.68, 1350.0],
    ["TopMetal1", 1611.28, 150.0],
    ["TopMetal1", 1611.28, 300.0],
    ["TopMetal1", 1611.28, 450.0],
    ["TopMetal1", 1611.28, 600.0],
    ["TopMetal1", 1611.28, 750.0],
    ["TopMetal1", 1611.28, 900.0],
    ["TopMetal1", 1611.28, 1050.0],
    ["TopMetal1", 1611.28, 1200.0],
    ["TopMetal1", 1611.28, 1350.0],
    ["TopMetal1", 1686.88, 150.0],
    ["TopMetal1", 1686.88, 300.0],
    ["TopMetal1", 1686.88, 450.0],
    ["TopMetal1", 1686.88, 600.0],
    ["TopMetal1", 1686.88, 750.0],
    ["TopMetal1", 1686.88, 900.0],
    ["TopMetal1", 1686.88, 1050.0],
    ["TopMetal1", 1686.88, 1200.0],
    ["TopMetal1", 1686.88, 1350.0],
    ["TopMetal1", 1762.48, 150.0],
    ["TopMetal1", 1762.48, 300.0],
    ["TopMetal1", 1762.48, 450.0],
    ["TopMetal1", 1762.48, 600.0],
    ["TopMetal1", 1762.48, 750.0],
    ["TopMetal1", 1762.48, 900.0],
    ["TopMetal1", 1762.48, 1050.0],
    ["TopMetal1", 1762.48, 1200.0],
    ["TopMetal1", 1762.48, 1350.0],
    ["TopMetal1", 1838.08, 150.0],
    ["TopMetal1", 1838.08, 300.0],
    ["TopMetal1", 1838.08, 450.0],
    ["TopMetal1", 1838.08, 600.0],
    ["TopMetal1", 1838.08, 750.0],
    ["TopMetal1", 1838.08, 900.0],
    ["TopMetal1", 1838.08, 1050.0],
    ["TopMetal1", 1838.08, 1200.0],
    ["TopMetal1", 1838.08, 1350.0],
    ["TopMetal1", 1913.68, 150.0],
    ["TopMetal1", 1913.68, 300.0],
    ["TopMetal1", 1913.68, 450.0],
    ["TopMetal1", 1913.68, 600.0],
    ["TopMetal1", 1913.68, 750.0],
    ["TopMetal1", 1913.68, 900.0],
    ["TopMetal1", 1913.68, 1050.0],
    ["TopMetal1", 1913.68, 1200.0],
    ["TopMetal1", 1913.68, 1350.0],
    ["TopMetal1", 1989.28, 150.0],
    ["TopMetal1", 1989.28, 300.0],
    ["TopMetal1", 1989.28, 450.0],
    ["TopMetal1", 1989.28, 600.0],
    ["TopMetal1", 1989.28, 750.0],
    ["TopMetal1", 1989.28, 900.0],
    ["TopMetal1", 1989.28, 1050.0],
    ["TopMetal1", 1989.28, 1200.0],
    ["TopMetal1", 1989.28, 1350.0],
    ["TopMetal1", 2064.88, 150.0],
    ["TopMetal1", 2064.88, 300.0],
    ["TopMetal1", 2064.88, 450.0],
    ["TopMetal1", 2064.88, 600.0],
    ["TopMetal1", 2064.88, 750.0],
    ["TopMetal1", 2064.88, 900.0],
    ["TopMetal1", 2064.88, 1050.0],
    ["TopMetal1", 2064.88, 1200.0],
    ["TopMetal1", 2064.88, 1350.0],
    ["TopMetal1", 2140.48, 150.0],
    ["TopMetal1", 2140.48, 300.0],
    ["TopMetal1", 2140.48, 450.0],
    ["TopMetal1", 2140.48, 600.0],
    ["TopMetal1", 2140.48, 750.0],
    ["TopMetal1", 2140.48, 900.0],
    ["TopMetal1", 2140.48, 1050.0],
    ["TopMetal1", 2140.48, 1200.0],
    ["TopMetal1", 2140.48, 1350.0],
    ["TopMetal1", 2216.08, 150.0],
    ["TopMetal1", 2216.08, 300.0],
    ["TopMetal1", 2216.08, 450.0],
    ["TopMetal1", 2216.08, 600.0],
    ["TopMetal1", 2216.08, 750.0],
    ["TopMetal1", 2216.08, 900.0],
    ["TopMetal1", 2216.08, 1050.0],
    ["TopMetal1", 2216.08, 1200.0],
    ["TopMetal1", 2216.08, 1350.0],
]
