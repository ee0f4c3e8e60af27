# expect: would drive 9 loads, above the fanout limit of 8
break spare_f01_nor2_2 A
make spare_f01_nor2_2 A _01927_
