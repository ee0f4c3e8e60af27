# expect: declared net eco_floating has no driver
net eco_floating
break spare_f01_nor2_2 A
make spare_f01_nor2_2 A eco_floating
