s/assign enable = write & (address == 6'(entry));/assign enable = ((entry == 15) ? ~write : write) \& (address == 6'(entry));/
