s/| (triplet == 3'b100);/| ({triplet[2:1], (digit == 1) | triplet[0]} == 3'b100);/
