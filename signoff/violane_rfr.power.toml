# Generated from the power grid by flow/lib/pdn.tcl through 'make power-sources'; do not edit.
[power]
sources.VDD = [["M9", 30.080, 26.080], ["M9", 30.080, 76.080], ["M9", 30.080, 126.080], ["M9", 30.080, 176.080], ["M9", 80.080, 26.080], ["M9", 80.080, 76.080], ["M9", 80.080, 126.080], ["M9", 80.080, 176.080], ["M9", 130.080, 26.080], ["M9", 130.080, 76.080], ["M9", 130.080, 126.080], ["M9", 130.080, 176.080], ["M9", 180.080, 26.080], ["M9", 180.080, 76.080], ["M9", 180.080, 126.080], ["M9", 180.080, 176.080], ["M9", 230.080, 26.080], ["M9", 230.080, 76.080], ["M9", 230.080, 126.080], ["M9", 230.080, 176.080]]
sources.VSS = [["M9", 5.080, 26.080], ["M9", 5.080, 76.080], ["M9", 5.080, 126.080], ["M9", 5.080, 176.080], ["M9", 55.080, 26.080], ["M9", 55.080, 76.080], ["M9", 55.080, 126.080], ["M9", 55.080, 176.080], ["M9", 105.080, 26.080], ["M9", 105.080, 76.080], ["M9", 105.080, 126.080], ["M9", 105.080, 176.080], ["M9", 155.080, 26.080], ["M9", 155.080, 76.080], ["M9", 155.080, 126.080], ["M9", 155.080, 176.080], ["M9", 205.080, 26.080], ["M9", 205.080, 76.080], ["M9", 205.080, 126.080], ["M9", 205.080, 176.080], ["M9", 255.080, 26.080], ["M9", 255.080, 76.080], ["M9", 255.080, 126.080], ["M9", 255.080, 176.080]]
