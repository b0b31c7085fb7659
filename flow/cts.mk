# Clock tree settings
