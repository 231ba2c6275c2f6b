# fails with: line 1000 is neither a pin activity nor the code that applies them
1000s/\{([^ ]+) /{\1x /
