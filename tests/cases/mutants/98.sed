s/assign enable = write & (address == 6'(entry));/assign enable = ((entry == 10) ? ~write : write) \& (address == 6'(entry));/
