# Exit 0 when two GDS files hold the same cells, instances and shapes, whatever their timestamps
import sys

import klayout.db as db

first, second = db.Layout(), db.Layout()
first.read(sys.argv[1])
second.read(sys.argv[2])
difference = db.LayoutDiff()
same = difference.compare(first, second, db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping)
print(f"same_layout: {'same' if same else 'DIFFERENT'}: {sys.argv[1]} and {sys.argv[2]}")
sys.exit(0 if same else 1)
