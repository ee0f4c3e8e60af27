# expect: declared net eco_unread has no load
net eco_unread
make spare_f01_nor2_2 Y eco_unread
