# Griffon-CSD reference model
