# Wiring layers of the top's GDS: number/datatype and name
# Drawing (0), pin (2), text (25) and no-fill (29) purposes of each metal
8/0 Metal1
8/2 Metal1.pin
8/25 Metal1.text
8/29 Metal1.nofill
19/0 Via1
10/0 Metal2
10/2 Metal2.pin
10/25 Metal2.text
10/29 Metal2.nofill
29/0 Via2
30/0 Metal3
30/2 Metal3.pin
30/25 Metal3.text
30/29 Metal3.nofill
49/0 Via3
50/0 Metal4
50/2 Metal4.pin
50/25 Metal4.text
50/29 Metal4.nofill
66/0 Via4
67/0 Metal5
67/2 Metal5.pin
67/25 Metal5.text
67/29 Metal5.nofill
125/0 TopVia1
126/0 TopMetal1
126/2 TopMetal1.pin
126/25 TopMetal1.text
126/29 TopMetal1.nofill
133/0 TopVia2
134/0 TopMetal2
134/2 TopMetal2.pin
134/25 TopMetal2.text
134/29 TopMetal2.nofill
