# expect: the name _13990_ is already in use
net _13990_
make spare_f01_nor2_2 Y _13990_
