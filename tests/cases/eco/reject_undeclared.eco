# expect: no net named eco_missing
make spare_f01_nor2_2 Y eco_missing
