# Trial of the ECO stage on release 1.0: input A of a NAND2 moved onto the net of its input B
disconnect _050480_/A
connect _050480_/A _002595_
